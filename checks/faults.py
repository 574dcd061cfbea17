#!/usr/bin/env python3
# ============================================================================
# faults.py -- scratch copies with one fault for failing runs
# ============================================================================

import json
import re
import sys
from pathlib import Path


def instance_span(text, instance):
    """Start and end of an instance's connection list in a netlist."""
    escaped = "\\" + instance + " " if re.search(r"[^\w]", instance) else instance + " "
    start = text.find(" " + escaped)
    if start < 0:
        raise SystemExit(f"no instance {instance}")
    return start, text.index(");", start)


def pin_net(text, instance, pin):
    start, end = instance_span(text, instance)
    found = re.search(rf"\.{pin}\(([^)]*)\)", text[start:end])
    if not found:
        raise SystemExit(f"{instance} has no pin {pin}")
    return found.group(1)


def set_pin(text, instance, pin, net):
    start, end = instance_span(text, instance)
    body = re.sub(rf"\.{pin}\([^)]*\)", lambda _: f".{pin}({net})", text[start:end])
    return text[:start] + body + text[end:]


def chain_member(chains, chain, position):
    """Instance name of a chain's member, from a chain list, without DEF escapes."""
    current = None
    count = 0
    for line in Path(chains).read_text().splitlines():
        header = re.match(r"chain (\d+) ", line)
        if header:
            current = int(header.group(1))
            count = 0
            continue
        if current == chain and line.strip():
            count += 1
            if count == position:
                return line.strip().replace("\\", "")
    raise SystemExit(f"{chains}: chain {chain} has no member {position}")


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: faults.py FAULT ARGUMENTS... OUT")
    command, args = sys.argv[1], sys.argv[2:]

    # One chain member's scan input tied low
    if command == "cut-scan":
        netlist, chains, chain, position, out = args
        member = chain_member(chains, int(chain), int(position))
        text = set_pin(Path(netlist).read_text(), member, "SCD", "1'b0")
        print(f"{out}: SCD of {member} tied low")

    # Scan inputs of two members of different chains exchanged
    elif command == "swap-scan":
        netlist, chains, first_chain, second_chain, position, out = args
        first = chain_member(chains, int(first_chain), int(position))
        second = chain_member(chains, int(second_chain), int(position))
        text = Path(netlist).read_text()
        first_net, second_net = pin_net(text, first, "SCD"), pin_net(text, second, "SCD")
        text = set_pin(set_pin(text, first, "SCD", second_net), second, "SCD", first_net)
        print(f"{out}: SCD of {first} and {second} exchanged")

    # A register's asynchronous reset tied off
    elif command == "drop-reset":
        netlist, instance, out = args
        text = set_pin(Path(netlist).read_text(), instance, "RESET_B", "1'b1")
        print(f"{out}: RESET_B of {instance} tied high")

    # One input of an instance tied to a constant
    elif command == "tie-pin":
        netlist, instance, pin, value, out = args
        text = set_pin(Path(netlist).read_text(), instance, pin, value)
        print(f"{out}: {pin} of {instance} tied to {value}")

    # Every capacitance of one net multiplied
    elif command == "scale-cap":
        spef, net, factor, out = args
        lines = Path(spef).read_text().splitlines(keepends=True)
        key = next((line.split()[0] for line in lines
                    if re.match(r"^\*\d+ ", line) and line.split()[1] == net), net)
        inside = False
        found = False
        for index, line in enumerate(lines):
            if line.startswith("*D_NET"):
                inside = line.split()[1] == key
                if inside:
                    found = True
                    words = line.split()
                    lines[index] = f"*D_NET {key} {float(words[2]) * float(factor):g}\n"
                continue
            if line.startswith("*END"):
                inside = False
            if inside and re.match(r"^\d+ \S+ [\d.eE+-]+\s*$", line):
                number, node, value = line.split()
                lines[index] = f"{number} {node} {float(value) * float(factor):g}\n"
        if not found:
            raise SystemExit(f"{spef}: no net {net}")
        text = "".join(lines)
        print(f"{out}: capacitance of {net} times {factor}")

    # Every current of a rail multiplied, as for a far higher power
    elif command == "scale-current":
        table, factor, out = args
        lines = Path(table).read_text().splitlines(keepends=True)
        for index in range(1, len(lines)):
            head, value = lines[index].rsplit(",", 1)
            lines[index] = f"{head},{float(value) * float(factor):.3e}\n"
        text = "".join(lines)
        print(f"{out}: every current {factor} times")

    # Every segment at one supply source carries nothing, as if the tap were cut off the grid
    elif command == "cut-tap":
        table, config, net, index, out = args
        import tomllib
        from ir_em import SOURCE_REACH_UM
        layer, x, y = tomllib.loads(Path(config).read_text())["power"]["sources"][net][int(index)]

        def near(words, start):
            return words[start] == layer and abs(float(words[start + 1]) - x) <= SOURCE_REACH_UM \
                and abs(float(words[start + 2]) - y) <= SOURCE_REACH_UM

        lines = Path(table).read_text().splitlines(keepends=True)
        cut = 0
        for index in range(1, len(lines)):
            words = lines[index].rstrip("\n").split(",")
            if near(words, 0) != near(words, 3):
                lines[index] = ",".join(words[:6]) + ",0.000e+00\n"
                cut += 1
        if cut == 0:
            raise SystemExit(f"{table}: no segment at the source ({x}, {y})")
        text = "".join(lines)
        print(f"{out}: {cut} segments at the {net} source ({x}, {y}) carry nothing")

    # One layer of a non-default rule back to a narrower width
    elif command == "rule-width":
        layout, rule, layer, width, out = args
        text = Path(layout).read_text()
        start = text.index(f"- {rule}", text.index("NONDEFAULTRULES"))
        end = text.index(";", start)
        body = re.sub(rf"(LAYER {layer} WIDTH )\d+", rf"\g<1>{width}", text[start:end])
        text = text[:start] + body + text[end:]
        print(f"{out}: {rule} on {layer} {width} units wide")

    # One gatesim item of a report marked failed
    elif command == "fail-item":
        report, item, out = args
        result = json.loads(Path(report).read_text())
        for entry in result["checks"]["gatesim"]["items"]:
            if entry["name"] == item:
                entry["status"] = "fail"
        text = json.dumps(result, indent=1)
        print(f"{out}: {item} failed")

    # One routing layer left out of a block abstract's obstructions
    elif command == "lef-drop-obs":
        lef, layer, out = args
        lines = Path(lef).read_text().splitlines(keepends=True)
        kept, inside, dropping, dropped = [], False, False, 0
        for line in lines:
            words = line.split()
            if words[:1] == ["OBS"]:
                inside = True
            elif inside and words == ["END"]:
                inside = False
            if inside and words[:1] == ["LAYER"]:
                dropping = words[1] == layer
            if inside and dropping:
                dropped += 1
                continue
            kept.append(line)
        if dropped == 0:
            raise SystemExit(f"{lef}: no obstruction on {layer}")
        text = "".join(kept)
        print(f"{out}: obstructions on {layer} removed")

    # Every shape of one pin of a block abstract moved along the edge
    elif command == "lef-move-pin":
        lef, pin, shift, out = args
        lines = Path(lef).read_text().splitlines(keepends=True)
        inside, moved = False, 0
        for index, line in enumerate(lines):
            words = line.replace(";", " ").split()
            if words[:2] == ["PIN", pin]:
                inside = True
            elif words[:2] == ["END", pin]:
                inside = False
            elif inside and words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                delta = float(shift)
                lines[index] = f"        RECT  {x1:g} {y1 + delta:g} {x2:g} {y2 + delta:g} ;\n"
                moved += 1
        if moved == 0:
            raise SystemExit(f"{lef}: no pin {pin}")
        text = "".join(lines)
        print(f"{out}: {moved} shapes of {pin} moved {shift} um")

    # Every table of one pin of a timing view shifted by a delay
    elif command == "lib-shift-pin":
        liberty, pin, shift, out = args
        text = Path(liberty).read_text()
        start = text.index(f'pin("{pin}")')
        end = text.index("\n    pin(", start + 1)

        def shifted(block):
            return re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                          lambda number: f"{float(number.group()) + float(shift):.5f}", block.group())

        body = re.sub(r'values\("[^;]*?\);', shifted, text[start:end], flags=re.S)
        if body == text[start:end]:
            raise SystemExit(f"{liberty}: pin {pin} has no tables")
        text = text[:start] + body + text[end:]
        print(f"{out}: tables of {pin} {shift} ns later")

    # Every placement of one cell removed from a layout's top cell
    elif command == "gds-drop-cell":
        import klayout.db as kdb
        gds, cell, out = args
        layout = kdb.Layout()
        layout.read(gds)
        target = layout.cell(cell)
        if target is None:
            raise SystemExit(f"{gds}: no cell {cell}")
        top = layout.top_cell()
        placed = [inst for inst in top.each_inst() if inst.cell_index == target.cell_index()]
        if not placed:
            raise SystemExit(f"{gds}: {cell} is not placed in {top.name}")
        for inst in placed:
            inst.delete()
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        layout.write(out)
        print(f"{out}: {len(placed)} placements of {cell} removed")
        return 0

    else:
        raise SystemExit(f"unknown fault {command}")

    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
