#!/usr/bin/env python3
# ============================================================================
# scan_shift.py -- writes the scan shift testbench of a netlist
# ============================================================================

import argparse
import random
import re
import sys
from pathlib import Path

SHIFT_PERIOD_NS = 40

# Bits shifted through each chain after it is full
FLUSH_BITS = 256


def read_chains(spec):
    """Chain index and length from a chain list, with an optional index offset (FILE:OFFSET)."""
    path, _, offset = spec.partition(":")
    offset = int(offset or 0)
    chains = {}
    clocks = {}
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"chain (\d+) clock (\S+) flops (\d+)$", line)
        if header:
            current = int(header.group(1)) + offset
            if current in chains:
                raise SystemExit(f"{path}: chain {current} listed twice")
            chains[current] = int(header.group(3))
            clocks[current] = header.group(2)
            members = 0
            continue
        if line.strip():
            if current is None:
                raise SystemExit(f"{path}: flop before any chain header")
            members += 1
            if members > chains[current]:
                raise SystemExit(f"{path}: chain {current} lists more flops than its header")
    if not chains:
        raise SystemExit(f"{path}: no chains")
    return chains, clocks


def read_ports(netlist, top):
    """Direction and width of each port of the top module."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"{netlist}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports[name] = (direction, width)
    if not ports:
        raise SystemExit(f"{netlist}: no ports in {top}")
    return ports


def main():
    parser = argparse.ArgumentParser(description="scan shift testbench of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, action="append", help="top netlist first")
    parser.add_argument("--chains", required=True, action="append", help="chain list, FILE or FILE:OFFSET")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in args.netlist + args.models:
        if not Path(path).is_file():
            raise SystemExit(f"missing {path}")

    lengths = {}
    clocks = {}
    for spec in args.chains:
        chains, chain_clocks = read_chains(spec)
        for index in chains:
            if index in lengths:
                raise SystemExit(f"chain {index} given twice")
        lengths.update(chains)
        clocks.update(chain_clocks)

    ports = read_ports(args.netlist[0], args.top)
    width = ports.get("scan_in", (None, 0))[1]
    if ports.get("scan_out", (None, 0))[1] != width or width == 0:
        raise SystemExit("scan_in and scan_out missing or of different widths")
    if sorted(lengths) != list(range(width)):
        raise SystemExit(f"chains {sorted(lengths)} do not cover scan_in[{width - 1}:0]")

    held = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        if name not in ports or ports[name][0] != "input":
            raise SystemExit(f"--hold {name}: no such input")
        held[name] = int(value)
    clock_ports = sorted(set(clocks.values()))
    for clock in clock_ports:
        if clock not in ports:
            raise SystemExit(f"chain clock {clock} is no port of {args.top}")

    # Pattern: one line per shift cycle, bit i for chain i
    cycles = max(lengths.values()) + FLUSH_BITS
    draw = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "pattern.txt", "w") as pattern:
        for _ in range(cycles):
            pattern.write("".join(str(draw.randint(0, 1)) for _ in range(width)) + "\n")

    # Testbench
    half = SHIFT_PERIOD_NS // 2
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
    ]
    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        vector = f"[{bits - 1}:0] " if bits > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in clock_ports:
            lines.append(f"  reg {name} = 1'b0;")
        elif name == "scan_in":
            lines.append(f"  reg {vector}{name} = '0;")
        else:
            lines.append(f"  reg {vector}{name} = {bits}'d{held.get(name, 0)};")
        connections.append(f"    .{name}({name})")
    lines += [
        "",
        f"  {args.top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Shift clocks, in phase",
        "  always begin",
        f"    #{half};",
    ]
    lines += [f"    {clock} = ~{clock};" for clock in clock_ports]
    lines += [
        "  end",
        "",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        f"  integer length [0:{width - 1}];",
        f"  integer errors [0:{width - 1}];",
        "  integer edge_count, chain, failed;",
        "",
        "  initial begin",
        f'    $readmemb("{(out / "pattern.txt").resolve()}", pattern);',
    ]
    lines += [f"    length[{index}] = {lengths[index]};" for index in sorted(lengths)]
    lines += [
        f"    for (chain = 0; chain < {width}; chain++) errors[chain] = 0;",
        "    scan_in = pattern[0];",
        "",
        "    // After edge k a chain of n flops gives the bit shifted in before edge k - n + 1",
        f"    for (edge_count = 1; edge_count < {cycles}; edge_count++) begin",
        f"      @(posedge {clock_ports[0]});",
        f"      #{half // 2};",
        f"      for (chain = 0; chain < {width}; chain++) begin",
        "        if (edge_count >= length[chain] &&",
        "            scan_out[chain] !== pattern[edge_count - length[chain]][chain]) begin",
        "          if (errors[chain] < 3)",
        '            $display("SCAN chain %0d edge %0d: out %b, shifted in %b", chain, edge_count,',
        "                     scan_out[chain], pattern[edge_count - length[chain]][chain]);",
        "          errors[chain]++;",
        "        end",
        "      end",
        "      scan_in = pattern[edge_count];",
        "    end",
        "",
        "    failed = 0;",
        f"    for (chain = 0; chain < {width}; chain++) begin",
        '      $display("SCAN chain %0d: %0d flops, %0d bits out, %0d wrong", chain, length[chain],',
        f"               {cycles} - length[chain], errors[chain]);",
        "      if (errors[chain] != 0) failed++;",
        "    end",
        "    if (failed != 0) begin",
        '      $display("SCAN FAIL: %0d of %0d chains", failed, ' + str(width) + ");",
        '      $error("scan shift failed");',
        "    end else",
        '      $display("SCAN PASS: %0d chains", ' + str(width) + ");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    (out / "scan_shift_tb.sv").write_text("\n".join(lines))

    # File list: models, netlists, testbench
    files = [str(Path(p).resolve()) for p in args.models + args.netlist]
    files.append(str((out / "scan_shift_tb.sv").resolve()))
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"{out}: {width} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
          f"{cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
