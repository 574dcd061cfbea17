#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py -- workload power by unit, clock gate and cell class
# ============================================================================

import argparse
import itertools
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# Largest difference allowed between a table's sum and the run's power_mw
SUM_TOLERANCE = 0.005

# Kinds of the cells outside any unit, in the order they are printed
KINDS = ["clock tree", "repair buffers", "port buffers", "hold cells", "spares", "ties",
         "antenna diodes", "other"]
REPAIR_PREFIXES = ("rebuffer", "split", "fanout", "load_slew", "max_length", "max_cap", "wire")
CLOCK_TREE_PREFIXES = ("clkbuf_", "clkload", "clk_")

CLASSES = ["engines", "macros", "clock tree buffers and wire", "clock gates", "register clock pins",
           "register data", "combinational logic", "hold delay cells", "repair buffers", "port buffers",
           "tie and spare cells", "antenna diodes"]

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# The loop that applies the settings, which ends every activity file
ACTIVITY_TAIL = [
    re.compile(r"^foreach \{objects setter\} \[list \[get_pins -hierarchical \*\] sta::set_power_pin_activity "
               r"\[get_ports \*\] sta::set_power_input_port_activity\] \{$"),
    re.compile(r"^foreach object \$objects \{$"),
    re.compile(r"^set name \[string map \{\\\\ \{\} / \.\} \[get_full_name \$object\]\]$"),
    re.compile(r"^if \{\[info exists ::so::activity\(\$name\)\]\} \{ \$setter \$object "
               r"\{\*\}\$::so::activity\(\$name\) \}$"),
    re.compile(r"^\}$"),
    re.compile(r"^\}$"),
]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r"""
    (?P<skip>\s+|/\*.*?\*/|\\\r?\n)
  | (?P<close>\})
  | (?P<name>[A-Za-z_][\w.]*)\s*
    (?: :\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n"]*)[ \t]*;?
      | \((?P<args>(?:"(?:[^"\\]|\\.)*"|[^)"])*)\)\s*(?P<open>\{)?[ \t]*;?
    )
""", re.S | re.X)


def unquote(text):
    text = text.strip()
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def read_liberty(path):
    """The library group of a Liberty file, as nested groups."""
    text = Path(path).read_text()
    root = Group("file", "")
    stack = [root]
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: unreadable Liberty text")
        position = match.end()
        if match.group("skip"):
            continue
        if match.group("close"):
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("open"):
            group = Group(match.group("name"), match.group("args").replace("\\\n", " ").strip())
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("args") is not None:
            stack[-1].attrs[match.group("name")] = match.group("args").replace("\\\n", " ")
        else:
            stack[-1].attrs[match.group("name")] = unquote(match.group("value"))
    if len(stack) != 1 or len(root.groups) != 1 or root.groups[0].kind != "library":
        raise CheckError(f"{path}: not one library group")
    return root.groups[0]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?[\d.]+(?:[eE][-+]?\d+)?", text)]


def table_value(group, slew):
    """A one-dimensional energy table at an input slew, linear between points."""
    values = numbers(group.attrs.get("values", ""))
    index = numbers(group.attrs.get("index_1", ""))
    if len(values) == 1 and not index:
        return values[0]
    if len(values) != len(index) or len(index) < 2:
        raise CheckError(f"energy table of {len(index)} points and {len(values)} values")
    k = 1
    while k < len(index) - 1 and index[k] < slew:
        k += 1
    low, high = index[k - 1], index[k]
    return values[k - 1] + (values[k] - values[k - 1]) * (slew - low) / (high - low)


class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.directions = {}
        self.clock_pins = set()
        self.functions = {}
        self.sequential = False
        self.gate_pins = {}
        self.groups = {}


def read_cells(paths):
    cells = {}
    for path in paths:
        library = read_liberty(path)
        for group in library.find("cell"):
            cell = Cell(unquote(group.args), Path(path).name)
            cell.sequential = bool(group.find("ff") or group.find("latch") or group.find("ff_bank"))
            if "clock_gating_integrated_cell" in group.attrs:
                cell.sequential = False
                cell.gate_pins["cell"] = True
            pins = list(group.find("pin"))
            for bus in group.find("bus"):
                name = unquote(bus.args)
                if "direction" in bus.attrs:
                    cell.directions[name] = unquote(bus.attrs["direction"])
                pins.extend(bus.find("pin"))
            for pin in pins:
                name = unquote(pin.args)
                cell.groups[name] = pin
                direction = unquote(pin.attrs.get("direction", ""))
                if direction:
                    cell.directions[name] = direction
                    cell.directions[re.sub(r"\[.*", "", name)] = direction
                if unquote(pin.attrs.get("clock", "false")) == "true":
                    cell.clock_pins.add(name)
                if "function" in pin.attrs:
                    cell.functions[name] = unquote(pin.attrs["function"]).replace(" ", "")
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"):
                    if unquote(pin.attrs.get(role, "false")) == "true":
                        cell.gate_pins[role] = name
            cells[cell.name] = cell
    return cells


def is_output(cell, pin):
    return cell.directions.get(pin, cell.directions.get(re.sub(r"\[.*", "", pin))) in ("output", "inout")


def single_input(cell):
    """Input pin of a buffer or inverter, or None."""
    inputs = [pin for pin, way in cell.directions.items() if way == "input" and "[" not in pin]
    outputs = [pin for pin, way in cell.directions.items() if way == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell.functions.get(outputs[0], "").replace("(", "").replace(")", "")
    return inputs[0] if function in (inputs[0], "!" + inputs[0], inputs[0] + "'") else None


def is_tie(cell):
    outputs = [pin for pin, way in cell.directions.items() if way == "output"]
    inputs = [pin for pin, way in cell.directions.items() if way == "input"]
    return bool(outputs) and not inputs and all(cell.functions.get(pin) in ("0", "1") for pin in outputs)


# ----------------------------------------------------------------------------
# Probability of a Liberty condition
# ----------------------------------------------------------------------------

CONDITIONS = {}


def condition_probability(expression, probability):
    """Probability that a when condition holds, with every pin independent."""
    if expression not in CONDITIONS:
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
        python = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
        python = python.replace("+", " or ").replace("|", " or ")
        if re.search(r"[^\w\s()]", python):
            raise CheckError(f"condition '{expression}' is not read")
        try:
            CONDITIONS[expression] = (names, compile(python, "when", "eval"))
        except SyntaxError:
            raise CheckError(f"condition '{expression}' is not read")
    names, code = CONDITIONS[expression]
    total = 0.0
    for values in itertools.product((False, True), repeat=len(names)):
        scope = dict(zip(names, values))
        if eval(code, {"__builtins__": {}}, scope):
            weight = 1.0
            for name, value in scope.items():
                weight *= probability(name) if value else 1.0 - probability(name)
            total += weight
    return total


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/"
                           r"|(\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=])", re.S)


def read_netlist(path):
    """Ports and instances of a flat netlist, with each pin's net."""
    text = Path(path).read_text()
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: unreadable netlist text")
        if match.group(1):
            word = match.group(1)
            tokens.append(word[1:] if word.startswith("\\") else word)
        position = match.end()

    k = 0

    def take(expected=None):
        nonlocal k
        if k >= len(tokens):
            raise CheckError(f"{path}: netlist ends early")
        word = tokens[k]
        if expected is not None and word != expected:
            raise CheckError(f"{path}: '{expected}' expected, not '{word}' (token {k})")
        k += 1
        return word

    def expression():
        if tokens[k] == ")":
            return []
        word = take()
        if word == "{":
            parts = []
            while True:
                parts.extend(expression())
                if take() == "}":
                    return parts
        if re.match(r"\d", word):
            return [None]
        if k < len(tokens) and tokens[k] == "[":
            take("[")
            high = take()
            if tokens[k] == ":":
                take(":")
                low = take()
                take("]")
                step = -1 if int(high) >= int(low) else 1
                return [f"{word}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            take("]")
            return [f"{word}[{high}]"]
        if word in vectors:
            return [f"{word}[{bit}]" for bit in vectors[word]]
        return [word]

    take("module")
    top = take()
    take("(")
    while take() != ")":
        pass
    take(";")
    ports = {}
    vectors = {}
    instances = {}
    while True:
        word = take()
        if word == "endmodule":
            if k != len(tokens):
                raise CheckError(f"{path}: more than one module")
            break
        if word in ("input", "output", "inout", "wire"):
            bits = [None]
            if tokens[k] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                bits = list(range(high, low + step, step))
            while True:
                name = take()
                if bits != [None]:
                    vectors[name] = bits
                if word != "wire":
                    for bit in bits:
                        ports[name if bit is None else f"{name}[{bit}]"] = word
                if take() == ";":
                    break
            continue
        if word == "assign":
            raise CheckError(f"{path}: assign statements are not read")
        cell, name = word, take()
        take("(")
        pins = {}
        while tokens[k] != ")":
            take(".")
            pin = take()
            take("(")
            nets = expression()
            take(")")
            if len(nets) == 1 and nets[0] is not None and not re.search(r"\[\d+\]$", pin):
                pins[pin] = nets[0]
            elif nets:
                for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                    if net is not None:
                        pins[f"{pin}[{bit}]"] = net
            if tokens[k] == ",":
                take(",")
        take(")")
        take(";")
        if name in instances:
            raise CheckError(f"{path}: instance {name} twice")
        instances[name] = (cell, pins)
    return top, ports, instances


# ----------------------------------------------------------------------------
# Run files
# ----------------------------------------------------------------------------

def read_activity(path):
    activity = {}
    tail = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        match = ACTIVITY_LINE.match(line)
        if match and tail == 0:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable activity '{line}'")
            continue
        if tail < len(ACTIVITY_TAIL) and ACTIVITY_TAIL[tail].match(line):
            tail += 1
            continue
        raise CheckError(f"{path}:{number}: unreadable line '{line}'")
    if tail != len(ACTIVITY_TAIL) or not activity:
        raise CheckError(f"{path}: no settings, or not the loop that applies them")
    return activity


def read_instances(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                             "total_w"]:
        raise CheckError(f"{path}: unexpected header")
    names = set()
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        try:
            if len(words) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(word) for word in words[2:])
        except ValueError:
            raise CheckError(f"{path}:{number}: unreadable line '{line}'")
        # The power run sums in single precision
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise CheckError(f"{path}:{number}: total is not the sum of its parts")
        if words[0] in names:
            raise CheckError(f"{path}:{number}: {words[0]} twice")
        names.add(words[0])
        rows.append({"name": words[0], "cell": words[1], "internal": internal, "switching": switching,
                     "leakage": leakage, "total": total})
    return rows


def read_power_script(path, kit_liberty):
    """Corner and libraries of the power run, the macros' taken from the run folder."""
    text = Path(path).read_text()
    match = re.search(r"^set ::so::libs \[list ((?:\"[^\"]+\"\s*)+)\]$", text, re.M)
    if not match:
        raise CheckError(f"{path}: no library list")
    libraries = re.findall(r'"([^"]+)"', match.group(1))
    kit = [library for library in libraries if Path(library).name == Path(kit_liberty).name]
    if len(kit) != 1:
        raise CheckError(f"{path}: the power run did not read {Path(kit_liberty).name}")
    corner = re.search(r"((?:typ|slow|fast)_\w+)\.lib$", Path(kit_liberty).name)
    macros = [Path(path).parent / Path(library).name for library in libraries if library not in kit]
    for macro in macros:
        if not macro.is_file():
            raise CheckError(f"missing {macro}")
    return (corner.group(1) if corner else Path(kit_liberty).stem), macros


def read_report(path, level):
    report = json.loads(Path(path).read_text())
    figures = report["figures"]
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns",
              "period_core_clk_ns", "clock_slew_ps"]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CheckError(f"{path}: no figure {', '.join(missing)}")
    engines = {}
    for note in report["checks"]["power"].get("notes", []):
        found = re.match(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if found:
            engines[found.group(1)] = float(found.group(2))
    if level == "top" and "tcd_engine" not in engines:
        raise CheckError(f"{path}: the power check gives no figure for tcd_engine")
    return figures, engines


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

class ClockNetwork:
    """Every register, macro and engine clock pin traced to its gate or clock port."""

    def __init__(self, ports, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        for name, (cell_name, pins) in instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                continue
            for pin, net in pins.items():
                if is_output(cell, pin):
                    if net in self.driver:
                        raise CheckError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.above = {}
        self.tree = {}
        self.untraced = []

    def trace(self, net, start):
        """Gate instance or clock port that drives a clock net, through buffers and inverters."""
        path = []
        seen = set()
        while net not in self.above:
            if net in seen or net not in self.driver:
                self.untraced.append(f"{start} (net {net} {'loops' if net in seen else 'has no driver'})")
                return None
            seen.add(net)
            name, pin = self.driver[net]
            if name is None:
                self.above[net] = ("port", pin)
                break
            cell = self.cells[self.instances[name][0]]
            if cell.gate_pins.get("clock_gate_out_pin") == pin:
                self.above[net] = ("gate", name)
                break
            source = single_input(cell)
            if source is None or source not in self.instances[name][1]:
                self.untraced.append(f"{start} (ends at {name}, {cell.name})")
                return None
            path.append((net, name))
            net = self.instances[name][1][source]
        owner = self.above[net]
        for passed, name in path:
            self.above[passed] = owner
            self.tree[name] = owner
        return owner

    def build(self):
        """Registers, gates and other clock sinks under each gate and port."""
        self.sinks = {}
        self.gate_owner = {}
        for name, (cell_name, pins) in sorted(self.instances.items()):
            cell = self.cells.get(cell_name)
            if cell is None:
                continue
            clock_pins = set(cell.clock_pins)
            if cell.gate_pins.get("cell"):
                clock_pins = {cell.gate_pins["clock_gate_clock_pin"]}
            if cell.sequential and not clock_pins:
                self.untraced.append(f"{name} ({cell.name} has no clock pin)")
            for pin in sorted(clock_pins):
                if pin not in pins:
                    if cell.sequential:
                        self.untraced.append(f"{name}.{pin} (unconnected)")
                    continue
                owner = self.trace(pins[pin], f"{name}.{pin}")
                if owner is None:
                    continue
                if cell.gate_pins.get("cell"):
                    self.gate_owner[name] = owner
                else:
                    self.sinks[name, pin] = owner

        # Tree cells that drive nothing traced, such as load cells on a clock net
        clock_nets = set(self.above)
        changed = True
        while changed:
            changed = False
            for net in list(clock_nets):
                for name, pin in self.loads.get(net, []):
                    cell = self.cells[self.instances[name][0]]
                    if name in self.tree or single_input(cell) != pin:
                        continue
                    self.tree[name] = self.above[net]
                    for out_pin, out_net in self.instances[name][1].items():
                        if is_output(cell, out_pin) and out_net not in clock_nets:
                            self.above[out_net] = self.above[net]
                            clock_nets.add(out_net)
                    changed = True

    def root(self, owner):
        while owner[0] == "gate":
            owner = self.gate_owner.get(owner[1])
            if owner is None:
                return None
        return owner[1]


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def is_filler(cell_name):
    return re.match(r"sg13g2_(fill|decap)", cell_name) is not None


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def kind_of(row, cell, network):
    name = row["name"]
    if name.startswith("spare_"):
        return "spares"
    if cell is not None and is_tie(cell):
        return "ties"
    if "antenna" in row["cell"]:
        return "antenna diodes"
    if name.startswith(CLOCK_TREE_PREFIXES) or name in network.tree:
        return "clock tree"
    if name.startswith("hold") or row["cell"].startswith("sg13g2_dlygate"):
        return "hold cells"
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    return "other"


def class_of(row, cell, network, macros):
    name = row["name"]
    if row["cell"] == "tcd_engine":
        return "engines"
    if row["cell"] in macros:
        return "macros"
    if "antenna" in row["cell"]:
        return "antenna diodes"
    if name.startswith("spare_") or (cell is not None and is_tie(cell)):
        return "tie and spare cells"
    if cell is not None and cell.gate_pins.get("cell"):
        return "clock gates"
    if name in network.tree:
        return "clock tree buffers and wire"
    if cell is not None and cell.sequential:
        return "registers"
    if row["cell"].startswith("sg13g2_dlygate") or name.startswith("hold"):
        return "hold delay cells"
    if "." not in name and name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    if "." not in name and name.startswith(("input", "output")):
        return "port buffers"
    return "combinational logic"


def clock_pin_energy(cell, pin, slew_ns, probability):
    """Energy of one clock cycle at the register's clock pin, in pJ."""
    group = cell.groups.get(pin)
    energy = 0.0
    for power in group.find("internal_power") if group else []:
        when = power.attrs.get("when")
        weight = condition_probability(unquote(when), probability) if when else 1.0
        for edge in ("rise_power", "fall_power"):
            for table in power.find(edge):
                energy += weight * table_value(table, slew_ns)
    return energy


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(headers, rows, numeric=None):
    """Rows in aligned columns, text columns to the left and figures to the right."""
    numeric = numeric if numeric is not None else [k > 0 for k in range(len(headers))]
    widths = [max(len(str(row[k])) for row in [headers] + rows) for k in range(len(headers))]
    lines = []
    for row in [headers] + rows:
        cells = [str(value).rjust(width) if right else str(value).ljust(width)
                 for value, width, right in zip(row, widths, numeric)]
        lines.append("  ".join(cells).rstrip())
    return lines


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%"


def main():
    parser = argparse.ArgumentParser(description="Workload power of a sign-off run by unit, gate and class")
    parser.add_argument("run", help="sign-off output folder of one level")
    parser.add_argument("--level", required=True, choices=["engine", "top"])
    parser.add_argument("--report", help="file for the tables")
    parser.add_argument("--liberty", help="the kit's cell Liberty of the power run's corner")
    args = parser.parse_args()

    out = []
    failed = []
    try:
        run = Path(args.run)
        for path in ["report.json", "power/instances.tsv", "power/power.tcl", "activity/activity.tcl",
                     "layout/final.v"]:
            if not (run / path).is_file():
                raise CheckError(f"missing {run / path}")
        if args.liberty is None:
            if not os.environ.get("PDK_ROOT"):
                raise CheckError("no --liberty, and PDK_ROOT is not set")
            args.liberty = str(Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
                               / "sg13g2_stdcell_typ_1p20V_25C.lib")
        if not Path(args.liberty).is_file():
            raise CheckError(f"missing {args.liberty}")
        figures, lumped = read_report(run / "report.json", args.level)
        corner, macro_libraries = read_power_script(run / "power/power.tcl", args.liberty)
        cells = read_cells([args.liberty] + macro_libraries)
        macros = {name for name, cell in cells.items() if cell.library != Path(args.liberty).name
                  and name != "tcd_engine"}
        rows = read_instances(run / "power/instances.tsv")
        activity = read_activity(run / "activity/activity.tcl")
        top, ports, instances = read_netlist(run / "layout/final.v")

        total_mw = figures["power_mw"]
        workload_s = figures["workload_ns"] * 1e-9
        engine_mw = lumped.get("tcd_engine", 0.0)

        def rate(name):
            if name not in activity:
                raise CheckError(f"no activity for {name}")
            return activity[name][0]

        def probability(name):
            if name not in activity:
                raise CheckError(f"no activity for {name}")
            return activity[name][1]

        # Netlist against the power table
        unknown = sorted({cell for cell, _ in instances.values() if cell not in cells})
        if unknown:
            raise CheckError(f"no Liberty for {', '.join(unknown)}")
        fillers = [row for row in rows if is_filler(row["cell"])]
        if any(row["total"] != 0.0 for row in fillers):
            failed.append("filler cells with power")
        rows = [row for row in rows if not is_filler(row["cell"])]
        listed = {row["name"] for row in rows}
        unpowered = sorted(set(instances) - listed)
        unplaced = sorted(listed - set(instances))
        if unpowered:
            failed.append(f"{len(unpowered)} netlist instances have no power row, such as {unpowered[0]}")
        if unplaced:
            failed.append(f"{len(unplaced)} power rows are not in the netlist, such as {unplaced[0]}")
        for row in rows:
            if row["cell"] == "tcd_engine":
                if row["total"] != 0.0:
                    failed.append(f"{row['name']} has power of its own in the table")
                row["total"] = engine_mw * 1e-3
        if args.level == "engine" and any(row["cell"] == "tcd_engine" for row in rows):
            raise CheckError("engine level run holds tcd_engine instances")
        if args.level == "top" and not any(row["cell"] == "tcd_engine" for row in rows):
            raise CheckError("top level run holds no tcd_engine instance")

        # Clock network
        network = ClockNetwork(ports, instances, cells)
        network.build()
        if network.untraced:
            failed.append(f"{len(network.untraced)} clock pins not traced to a gate or clock port: "
                          + "; ".join(network.untraced[:5]))
        roots = sorted({network.root(owner) for owner in list(network.sinks.values())
                        + list(network.gate_owner.values())} - {None},
                       key=lambda name: (name != "core_clk", name))
        period = {root: figures.get(f"period_{root}_ns") for root in roots}
        for root, value in period.items():
            if not isinstance(value, (int, float)):
                raise CheckError(f"{run / 'report.json'}: no figure period_{root}_ns")
        cycles = {root: figures["workload_ns"] / value for root, value in period.items()}

        # Heading
        unannotated = run / "power/unannotated.txt"
        unannotated_count = len(unannotated.read_text().split()) if unannotated.is_file() else 0
        out.append(f"{run}: {args.level} level ({top}), workload {figures['workload_ns']:.0f} ns, corner {corner}")
        out.append("clocks: " + ", ".join(f"{root} {period[root]} ns, {cycles[root]:.0f} cycles"
                                          for root in roots))
        out.append(f"power: {total_mw:.3f} mW (internal {figures['internal_power_mw']:.3f}, switching "
                   f"{figures['switching_power_mw']:.3f}, leakage {figures['leakage_power_mw']:.4f})"
                   + (f", with each tcd_engine at {engine_mw} mW from the power check's note" if engine_mw else ""))
        out.append(f"cells: {len(rows)} with power rows, {len(fillers)} fillers left out (0 W); "
                   f"{unannotated_count} pins without activity")
        engine_count = sum(1 for row in rows if row["cell"] == "tcd_engine")
        if engine_count:
            own_mw = sum(row["total"] for row in rows if row["cell"] != "tcd_engine") * 1e3
            out.append(f"engines: {engine_count} x {engine_mw} mW as the note rounds it, while the run's power "
                       f"less the top's own cells is {(total_mw - own_mw) / engine_count:.4f} mW an engine")

        # By unit
        units = defaultdict(lambda: [0, 0.0])
        kinds = {kind: [0, 0.0] for kind in KINDS}
        for row in rows:
            cell = cells.get(row["cell"])
            if row["cell"] == "tcd_engine":
                target = units[row["name"] + " (tcd_engine)"]
            elif unit_of(row["name"]):
                target = units[unit_of(row["name"])]
            else:
                target = kinds[kind_of(row, cell, network)]
            target[0] += 1
            target[1] += row["total"]
        unit_rows = sorted(units.items(), key=lambda item: -item[1][1])
        lines = [[name, count, mw(watts), share(watts * 1e3, total_mw)] for name, (count, watts) in unit_rows]
        lines += [[f"{kind} (outside units)", count, mw(watts), share(watts * 1e3, total_mw)]
                  for kind, (count, watts) in kinds.items() if count]
        unit_sum = sum(watts for _, watts in units.values()) + sum(watts for _, watts in kinds.values())
        lines.append(["total", sum(count for count, _ in units.values()) + sum(c for c, _ in kinds.values()),
                      mw(unit_sum), share(unit_sum * 1e3, total_mw)])
        out.append("")
        out.append("1. Power by unit")
        out.extend(table(["unit", "cells", "mW", "share"], lines))

        # By clock gate
        power = {row["name"]: row["total"] for row in rows}
        rows_by_owner = defaultdict(lambda: {"registers": 0, "register_w": 0.0, "tree": 0, "tree_w": 0.0,
                                             "other": defaultdict(list)})
        registers = {}
        for (name, pin), owner in network.sinks.items():
            cell = cells[instances[name][0]]
            entry = rows_by_owner[owner]
            if cell.sequential:
                entry["registers"] += 1
                entry["register_w"] += power.get(name, 0.0)
                registers[name] = (pin, owner)
            else:
                entry["other"][name].append(pin)
        for name, owner in network.tree.items():
            rows_by_owner[owner]["tree"] += 1
            rows_by_owner[owner]["tree_w"] += power.get(name, 0.0)
        gate_names = sorted(name for name, (cell, _) in instances.items() if cells[cell].gate_pins.get("cell"))
        lines = []
        notes = []
        order = [("port", root) for root in roots] + [("gate", name) for name in gate_names]
        for owner in order:
            entry = rows_by_owner[owner]
            if owner[0] == "port":
                label, root = f"{owner[1]} (free-running)", owner[1]
                enable, ratio, gate_w = "-", "-", 0.0
            else:
                name = owner[1]
                cell = cells[instances[name][0]]
                root = network.root(owner)
                label = name
                enable = f"{probability(name + '.' + cell.gate_pins['clock_gate_enable_pin']):.4f}"
                gclk = rate(name + "." + cell.gate_pins["clock_gate_out_pin"])
                ratio = f"{gclk / rate(root):.4f}" if root else "-"
                gate_w = power.get(name, 0.0)
            row_w = entry["tree_w"] + gate_w + entry["register_w"]
            lines.append([label, root or "?", enable, ratio, entry["registers"], entry["tree"], mw(entry["tree_w"]),
                          mw(gate_w) if owner[0] == "gate" else "-", mw(entry["register_w"]), mw(row_w)])
            if entry["other"]:
                notes.append(f"{label} also clocks " + "; ".join(f"{name} {', '.join(sorted(pins))}" for name, pins
                                                                 in sorted(entry["other"].items())))
        out.append("")
        out.append("2. Power by clock gate")
        out.append("Enable is the static probability of the gate's GATE pin, and GCLK/clock the gated clock's "
                   "toggle rate over its clock port's. Tree cells above a gate count with its clock port, and "
                   "the spare registers with the gate or port that clocks them.")
        out.extend(table(["gate", "clock", "enable", "GCLK/clock", "registers", "tree cells", "tree mW",
                          "gate mW", "registers mW", "mW"], lines,
                         [False, False] + [True] * 8))
        out.extend(notes)

        # By cell class
        slew_ns = figures["clock_slew_ps"] * 1e-3
        classes = {name: [0, 0.0] for name in CLASSES}
        energy_by_cell = {}
        quiet = [0.0, 0.0, 0]
        for row in rows:
            cell = cells.get(row["cell"])
            kind = class_of(row, cell, network, macros)
            if kind != "registers":
                classes[kind][0] += 1
                classes[kind][1] += row["total"]
                continue
            if row["name"] not in registers:
                classes["register data"][1] += row["total"]
                continue
            pin = registers[row["name"]][0]

            def pin_probability(name, instance=row["name"]):
                return probability(f"{instance}.{name}")

            energy = clock_pin_energy(cell, pin, slew_ns, pin_probability)
            clock_w = energy * 1e-12 * rate(f"{row['name']}.{pin}") / 2
            classes["register clock pins"][0] += 1
            classes["register clock pins"][1] += clock_w
            classes["register data"][1] += row["total"] - clock_w
            energy_by_cell.setdefault(cell.name, []).append(energy)
            others = [key for key in instances[row["name"]][1] if key != pin]
            if all(rate(f"{row['name']}.{key}") == 0.0 for key in others):
                quiet[0] += clock_w
                quiet[1] += row["total"]
                quiet[2] += 1
        classes["register data"][0] = classes["register clock pins"][0]
        lines = [[name, count, mw(watts), share(watts * 1e3, total_mw)]
                 for name, (count, watts) in classes.items() if count or watts]
        class_sum = sum(watts for _, watts in classes.values())
        lines.append(["total", sum(count for name, (count, _) in classes.items() if name != "register data"),
                      mw(class_sum), share(class_sum * 1e3, total_mw)])
        out.append("")
        out.append("3. Power by cell class")
        out.extend(table(["class", "cells", "mW", "share"], lines))
        out.append(f"Register clock pins are an estimate: the Liberty internal energy of each register's clock "
                   f"pin, rise plus fall at a clock slew of {figures['clock_slew_ps']:.0f} ps (the run's "
                   f"clock_slew_ps figure), each when condition weighted by the probability of its pins in the "
                   f"activity, times the pin's rising edges per second. Register data is the rest of each "
                   f"register's power. Mean energy per clock edge: "
                   + ", ".join(f"{name} {1e3 * sum(values) / len(values):.1f} fJ"
                               for name, values in sorted(energy_by_cell.items())) + ".")
        if quiet[1] > 0:
            out.append(f"On the {quiet[2]} registers whose other pins never toggle, the estimate is "
                       f"{100 * quiet[0] / quiet[1]:.1f}% of their power in the run.")
        out.append("Every class holds its cells' leakage as well, and the clock tree's switching power is that "
                   "of the wire and pins it drives.")

        # The run's own groups, from the same cells
        sequential_w = sum(row["total"] for row in rows if row["cell"] in cells and cells[row["cell"]].sequential)
        groups = [("clock", classes["clock tree buffers and wire"][1] + classes["clock gates"][1]),
                  ("sequential", sequential_w),
                  ("macro", classes["macros"][1] + classes["engines"][1])]
        groups.append(("combinational", class_sum - sum(watts for _, watts in groups)))
        out.append("Against the run's groups: " + ", ".join(
            f"{name} {mw(watts)} mW ({figures[name + '_power_mw']:.3f} in the run)" for name, watts in groups)
            + f"; registers {classes['register clock pins'][0]} ({figures.get('registers', '?')} in the run), "
            f"and sequential holds the spare registers as well.")

        # Macros
        blocks = None
        block_text = "not read from the activity"
        if args.level == "engine":
            starts = [name for name in instances if re.fullmatch(r"u_control\.recursion_start(\$\w*)?", name)]
            if len(starts) == 1 and f"{starts[0]}.Q" in activity:
                blocks = rate(f"{starts[0]}.Q") * workload_s / 2
                block_text = (f"{blocks:.1f}, from the toggles of register {starts[0]} (Q) over the workload, "
                              f"two a block")
        else:
            engines = sorted(row["name"] for row in rows if row["cell"] == "tcd_engine")
            offered = {name: rate(f"{name}.win_first") * workload_s / 2 for name in engines
                       if f"{name}.win_first" in activity}
            decoded = {name: rate(f"{name}.dec_last") * workload_s / 2 for name in engines
                       if f"{name}.dec_last" in activity}
            if engines and len(decoded) == len(engines) and len(offered) == len(engines):
                blocks = sum(decoded.values())
                block_text = (f"{blocks:.1f} decoded, from the toggles of each engine's dec_last pin over the "
                              f"workload, two a block ("
                              + ", ".join(f"{name} {decoded[name]:.1f}" for name in engines)
                              + f"); {sum(offered.values()):.1f} offered on win_first")
        lines = []
        bist_lines = []
        macro_notes = []
        for name in sorted(name for name, (cell, _) in instances.items() if cell in macros):
            cell_name, pins = instances[name]
            cell = cells[cell_name]
            for port in ("A", "B"):
                if f"{port}_MEN" not in cell.directions:
                    continue
                owner = network.sinks.get((name, f"{port}_CLK"))
                root = network.root(owner) if owner else None
                if root is None:
                    raise CheckError(f"{name}.{port}_CLK not traced to a clock port")
                selected = probability(f"{name}.{port}_MEN")
                write = probability(f"{name}.{port}_WEN")
                read = probability(f"{name}.{port}_REN")
                if write > selected + 1e-6 or read > selected + 1e-6:
                    macro_notes.append(f"{name} {port}: WEN or REN is high outside MEN, its counts are upper bounds")
                count = cycles[root]
                per_block = f"{(write + read) * count / blocks:.1f}" if blocks else "-"
                lines.append([name, port, cell_name, root, f"{selected * count:.0f}", f"{write * count:.0f}",
                              f"{read * count:.0f}", per_block,
                              mw(power[name]) if port == "A" and name in power else ""])
                groups = defaultdict(float)
                for key, (toggles, _) in activity.items():
                    if key.startswith(f"{name}.{port}_BIST_"):
                        groups[re.sub(r"\[\d+\]$", "", key[len(name) + len(port) + 7:])] += toggles
                bist_lines.append([name, port] + [f"{groups.get(group, 0.0) / 1e6:.3f}"
                                                  for group in ("CLK", "EN", "MEN", "WEN", "REN", "ADDR", "DIN",
                                                                "BM")])
        out.append("")
        out.append("4. Macro accesses")
        out.append("Selected cycles are the MEN pin's static probability times the workload's cycles of the "
                   "port's clock, and writes and reads the same of WEN and REN, which the design raises only "
                   "with MEN.")
        out.append(f"blocks in the workload: {block_text}")
        out.extend(table(["macro", "port", "cell", "clock", "selected", "writes", "reads", "accesses/block", "mW"],
                         lines, [False, False, False, False] + [True] * 5))
        out.extend(macro_notes)
        out.append("")
        out.append("BIST pins, toggles in millions a second summed over each bus")
        out.extend(table(["macro", "port", "CLK", "EN", "MEN", "WEN", "REN", "ADDR", "DIN", "BM"], bist_lines,
                         [False, False] + [True] * 8))

        # Sums
        for label, value in (("table 1", unit_sum * 1e3), ("table 3", class_sum * 1e3)):
            if abs(value - total_mw) > SUM_TOLERANCE * total_mw:
                failed.append(f"{label} sums to {value:.3f} mW, not the run's {total_mw:.3f} mW "
                              f"within {100 * SUM_TOLERANCE:.1f}%")
        out.append("")
        out.append(f"sums: table 1 {unit_sum * 1e3:.3f} mW, table 3 {class_sum * 1e3:.3f} mW, "
                   f"run {total_mw:.3f} mW")
    except (CheckError, OSError, KeyError, ValueError, ZeroDivisionError) as error:
        out.append(f"cannot break down: {error}")
        failed.append("breakdown did not run")

    out.append("POWER-BREAKDOWN FAIL: " + "; ".join(failed) if failed else "POWER-BREAKDOWN PASS")
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
