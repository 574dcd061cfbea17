#!/usr/bin/env python3
# ============================================================================
# spare_cells.py -- spare groups, their clock and scan, and open outputs
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

GROUP_CELLS = Counter({
    "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_inv_1": 2, "sg13g2_mux2_1": 1,
    "sg13g2_a21oi_1": 1, "sg13g2_buf_4": 1, "sg13g2_dlygate4sd3_1": 2,
    "sg13g2_antennanp": 2, "sg13g2_tielo": 1, "sg13g2_tiehi": 1,
})
DIODE_CELLS = Counter({"sg13g2_tielo": 1, "sg13g2_antennanp": 4})
SPARE_LOGIC = ("nand", "nor", "inv", "mux", "aoi", "buffer", "delay")
FANOUT_LIMIT = 8

# Open outputs that the design means to have: the spare logic cells, and the
# tie of each metal revision pair that its bit does not use
ACCEPTED_OPEN = (
    re.compile(r"^spare_g\d+_(%s)\d*$" % "|".join(SPARE_LOGIC)),
    re.compile(r"^u_metal_revision\.u_(high|low)\d$"),
)


def fail(message):
    print(f"SPARES FAIL: {message}")
    sys.exit(1)


def read_lef_pins(paths):
    """{master: {pin: direction}} from LEF files."""
    pins = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                pins[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def read_netlist(path):
    """Ports {name: direction} and instances {name: (master, {pin: net})}."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, body in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", text, re.M):
        body = re.sub(r"\[[^\]]*\]", "", body)
        for name in body.split(","):
            if name.strip():
                ports[name.strip()] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            net = net.strip()
            if net:
                connections[pin] = net
        instances[name.lstrip("\\")] = (master, connections)
    if not instances:
        fail(f"{path}: no instances read")
    return ports, instances


def pin_direction(master_pins, pin):
    """Direction of a pin, or of a bus by its first bit."""
    if pin in master_pins:
        return master_pins[pin]
    for name, direction in master_pins.items():
        if name.startswith(pin + "["):
            return direction
    return None


def split_bus(net):
    """Nets of a connection, a concatenation split into its members."""
    net = net.strip()
    if net.startswith("{") and net.endswith("}"):
        return [part.strip() for part in net[1:-1].split(",") if part.strip()]
    return [net]


def port_of(net):
    """The port name that a net expression names, if it is one."""
    return re.sub(r"\[\d+\]$", "", net.lstrip("\\").strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--groups", type=int, required=True, help="spare groups expected")
    parser.add_argument("--diodes", type=int, default=0, help="diode clusters expected")
    parser.add_argument("--clock", action="append", required=True,
                        help="CLOCK=COUNT: groups whose flop that clock port drives")
    parser.add_argument("--in-use", action="append", default=[],
                        help="spare cell that a change on metal has taken into the logic")
    parser.add_argument("--report")
    args = parser.parse_args()

    pins = read_lef_pins(args.lef)
    ports, instances = read_netlist(args.netlist)
    lines = []

    # Drivers and loads of every net
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (master, connections) in instances.items():
        if master not in pins:
            fail(f"{name}: no LEF for {master}")
        for pin, net in connections.items():
            direction = pin_direction(pins[master], pin)
            if direction is None:
                fail(f"{name}: {master} has no pin {pin}")
            for bit in split_bus(net):
                if direction == "OUTPUT":
                    drivers[bit].append((name, pin))
                elif direction == "INPUT":
                    loads[bit].append((name, pin))
    port_nets = {net for net in set(drivers) | set(loads) if port_of(net) in ports}

    # Groups: cells by master, inputs on the group's tie-low
    groups = defaultdict(Counter)
    members = defaultdict(list)
    for name, (master, _) in instances.items():
        found = re.match(r"^(spare_[gd]\d+)_", name)
        if found:
            groups[found.group(1)][master] += 1
            members[found.group(1)].append(name)
    group_names = sorted(g for g in groups if g.startswith("spare_g"))
    diode_names = sorted(g for g in groups if g.startswith("spare_d"))
    if len(group_names) != args.groups:
        fail(f"{len(group_names)} spare groups, {args.groups} expected")
    if len(diode_names) != args.diodes:
        fail(f"{len(diode_names)} diode clusters, {args.diodes} expected")

    chained = set()
    for line in Path(args.chains).read_text().splitlines():
        if line.startswith("  "):
            chained.add(line.strip().replace("\\", ""))

    clocks = Counter()
    for group in group_names + diode_names:
        cells = groups[group]
        expected = GROUP_CELLS if group.startswith("spare_g") else DIODE_CELLS
        flops = {m: n for m, n in cells.items() if re.match(r"sg13g2_sdf", m)}
        plain = cells - Counter(flops)
        if plain != expected:
            fail(f"{group}: cells {dict(plain)}, expected {dict(expected)}")
        if group.startswith("spare_g") and sum(flops.values()) != 1:
            fail(f"{group}: {sum(flops.values())} scan flops, 1 expected")

        tie = instances.get(f"{group}_tie_low")
        if tie is None:
            fail(f"{group}: no tie-low")
        low = tie[1].get("L_LO")
        for name in members[group]:
            master, connections = instances[name]
            if re.search(r"_(tie_low|tie_high|flop)$", name):
                continue
            if name in args.in_use:
                # A cell in use takes no input from the group's tie-low and
                # drives a load
                for pin, direction in pins[master].items():
                    if direction == "INPUT" and connections.get(pin) in (None, low):
                        fail(f"{name}.{pin} is on {connections.get(pin)}, though the cell is in use")
                    if direction == "OUTPUT" and not any(
                            loads.get(bit) for bit in split_bus(connections.get(pin, ""))):
                        fail(f"{name}.{pin} drives nothing, though the cell is in use")
                continue
            for pin, direction in pins[master].items():
                if direction == "INPUT" and connections.get(pin) != low:
                    fail(f"{name}.{pin} is on {connections.get(pin)}, not the group's tie-low")
        if not group.startswith("spare_g"):
            lines.append(f"{group:12} diodes 4 on {low}")
            continue

        # Flop: data tied, clocked by the tree, on a chain
        flop = f"{group}_flop"
        master, connections = instances[flop]
        if connections.get("D") != low:
            fail(f"{flop}.D is on {connections.get('D')}, not the group's tie-low")
        clock_net = connections.get("CLK")
        leaf = drivers.get(clock_net, [])
        if clock_net in port_nets or len(leaf) != 1:
            fail(f"{flop}.CLK is not driven by a clock tree buffer ({clock_net})")
        fanout = len(loads[clock_net])
        if fanout >= FANOUT_LIMIT:
            fail(f"{flop}: its leaf {leaf[0][0]} drives {fanout}, with no room below {FANOUT_LIMIT}")
        net = clock_net
        root = None
        for _ in range(64):
            if net in port_nets:
                root = port_of(net)
                break
            if not drivers.get(net):
                break
            driver, _ = drivers[net][0]
            driver_master, driver_connections = instances[driver]
            inputs = [driver_connections[p] for p, d in pins[driver_master].items()
                      if d == "INPUT" and p in driver_connections and p not in ("GATE", "SCE")]
            if len(inputs) != 1:
                break
            net = inputs[0]
        if root is None:
            fail(f"{flop}.CLK reaches no clock port through buffers and gates")
        clocks[root] += 1
        if flop not in chained:
            fail(f"{flop} is on no scan chain")
        lines.append(f"{group:12} flop on {root}, leaf {leaf[0][0]} drives {fanout} of {FANOUT_LIMIT}, "
                     f"on a chain; logic inputs on {low}")

    members_all = {name for names in members.values() for name in names}
    for name in args.in_use:
        if name not in members_all:
            fail(f"{name} is in use, but no spare group holds it")
    if args.in_use:
        lines.append(f"in use: {len(args.in_use)} spare cells, {', '.join(sorted(args.in_use))}")

    wanted = Counter()
    for item in args.clock:
        name, count = item.split("=")
        wanted[name] = int(count)
    if clocks != wanted:
        fail(f"spare flops by clock {dict(clocks)}, expected {dict(wanted)}")

    # Open outputs: cells none of whose outputs reaches a load or a port
    open_cells = []
    for name, (master, connections) in instances.items():
        outputs = [p for p, d in pins[master].items() if d == "OUTPUT"]
        if not outputs:
            continue
        used = False
        for pin, net in connections.items():
            if pin_direction(pins[master], pin) != "OUTPUT":
                continue
            for bit in split_bus(net):
                if loads.get(bit) or bit in port_nets:
                    used = True
        if not used:
            open_cells.append(name)
    accepted = [n for n in open_cells if any(p.match(n) for p in ACCEPTED_OPEN)]
    others = sorted(set(open_cells) - set(accepted))
    lines.append(f"open outputs: {len(accepted)} spare or revision cells accepted by name, "
                 f"{len(others)} others")
    for name in others[:20]:
        lines.append(f"  open output: {name} ({instances[name][0]})")

    totals = Counter()
    for group in group_names + diode_names:
        totals.update(groups[group])
    for master, count in sorted(totals.items()):
        lines.append(f"spare cells {master:24} {count:4d}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    if others:
        fail(f"{len(others)} cells with open outputs that are not spares, such as {others[0]}")
    print(f"SPARES PASS: {len(group_names)} groups, {len(diode_names)} diode clusters")


if __name__ == "__main__":
    main()
