#!/usr/bin/env python3
# ============================================================================
# clock_trunk.py -- width and current of the core_clk trunk nets
# ============================================================================

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from ir_em import CheckError, LIMIT_SHARE_PEAK, PEAK_MARGIN, read_tech_lef

# A clock trunk toggles at every edge whatever the data do, so its current at
# the peak is its workload current, and only the margin applies
STRESS      = PEAK_MARGIN
LIMIT_SHARE = LIMIT_SHARE_PEAK / STRESS

# Corner supplies, by the stem of the corner's parasitics file
VOLTS = {"slow_1p08V_125C": 1.08, "typ_1p20V_25C": 1.20, "fast_1p32V_m40C": 1.32}

# Longest stretch at the default width that a pin access may take, in um
TAPER_LIMIT_UM = 2.0


def read_cell_pins(paths):
    """Direction of every pin of every cell in the LEF files."""
    outputs = defaultdict(set)
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1(?=\s)", text, re.S | re.M):
            name, body = match.groups()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                if re.search(r"\bDIRECTION\s+OUTPUT\b", pin.group(2)):
                    outputs[name].add(pin.group(1))
    return outputs


def read_pin_caps(paths):
    """Input capacitance of each cell pin in the Liberty files, in pF."""
    caps = {}
    for path in paths:
        text = Path(path).read_text()
        for cell in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M):
            start = cell.end()
            following = re.search(r'^\s*cell\s*\(', text[start:], re.M)
            body = text[start:start + following.start()] if following else text[start:]
            for pin in re.finditer(r'^\s*pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{(.*?)\}', body, re.S | re.M):
                value = re.search(r'^\s*capacitance\s*:\s*"?([\d.eE+-]+)"?\s*;', pin.group(2), re.M)
                if value:
                    caps[cell.group(1), pin.group(1)] = float(value.group(1))
    return caps


def read_nets(def_file):
    """Connections, rule and routed segments of every regular net."""
    text = Path(def_file).read_text()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    components = {}
    start = text.find("\nCOMPONENTS ")
    for line in text[start:text.find("\nEND COMPONENTS", start)].splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "-":
            components[words[1]] = words[2]
    rules = {}
    start = text.find("\nNONDEFAULTRULES ")
    if start >= 0:
        body = text[start:text.find("\nEND NONDEFAULTRULES", start)]
        for rule in re.finditer(r"^\s*-\s+(\S+)(.*?);", body, re.S | re.M):
            widths = {layer: float(width) / dbu
                      for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", rule.group(2))}
            rules[rule.group(1)] = widths
    nets = {}
    start = text.find("\nNETS ")
    if start < 0:
        raise CheckError(f"{def_file}: no NETS section")
    body = text[start:text.find("\nEND NETS", start)]
    for statement in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", body, re.S | re.M):
        name, rest = statement.groups()
        words = rest.replace("(", " ( ").replace(")", " ) ").split()
        pins = []
        k = 0
        while k < len(words) and words[k] == "(":
            pins.append((words[k + 1], words[k + 2]))
            k += 4
        rule = None
        if "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
        segments = []
        vias = []
        layer = None
        taper = False
        points = []
        patch = False
        for k in range(k, len(words)):
            word = words[k]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[k + 1]
                taper = False
                points = []
                patch = False
                continue
            if word == "TAPER":
                taper = True
                continue
            if word == "RECT":
                patch = True
                continue
            if word == "(" and layer and not patch:
                x, y = words[k + 1], words[k + 2]
                px = float(x) / dbu if x != "*" else points[-1][0]
                py = float(y) / dbu if y != "*" else points[-1][1]
                points.append((px, py))
                if len(points) >= 2:
                    segments.append((layer, points[-2], points[-1], taper))
                continue
            if layer and words[k - 1] == ")" and re.match(r"^[A-Za-z]\w*$", word) and word not in (
                    "MASK", "RECT", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE", "SHAPE", "NEW"):
                vias.append((word, points[-1]))
        nets[name] = {"pins": pins, "rule": rule, "segments": segments, "vias": vias}
    return nets, components, rules


def read_caps(spef, names):
    """Total wire capacitance of the named nets, in pF."""
    unit = None
    mapping = {}
    caps = {}
    wanted = set(names)
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3, "NF": 1e3}[scale.upper()]
            elif line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2 \
                    and line.split()[0][1:].isdigit():
                key, name = line.split()
                if name.replace("\\", "") in wanted:
                    mapping[key] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                key, value = line.split()[1:3]
                name = mapping.get(key, key.replace("\\", ""))
                if name in wanted:
                    caps[name] = float(value)
    if unit is None:
        raise CheckError(f"{spef}: no *C_UNIT")
    missing = wanted - set(caps)
    if missing:
        raise CheckError(f"{spef}: no parasitics for {', '.join(sorted(missing))}")
    return {name: value * unit for name, value in caps.items()}


def trunk_nets(nets, components, outputs, port, levels, blocks):
    """Nets within a number of levels of the port, or on the way to the pins of blocks."""
    drivers = {}
    loads = defaultdict(list)
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                if pin == port:
                    drivers[name] = None
                continue
            cell = components.get(instance)
            if pin in outputs.get(cell, ()):
                drivers[name] = (instance, cell)
            else:
                loads[name].append((instance, cell, pin))
    roots = [name for name, net in nets.items() if ("PIN", port) in net["pins"]]
    if len(roots) != 1:
        raise CheckError(f"port {port} is on {len(roots)} nets")
    driven = defaultdict(list)
    for name, driver in drivers.items():
        if driver:
            driven[driver[0]].append(name)

    # Walk through buffers and inverters only
    parent = {roots[0]: None}
    depth = {roots[0]: 1}
    front = [roots[0]]
    while front:
        following = []
        for name in front:
            for instance, cell, pin in loads[name]:
                if not re.match(r"sg13g2_(buf|inv)_", cell or ""):
                    continue
                for child in driven[instance]:
                    if child not in parent:
                        parent[child] = name
                        depth[child] = depth[name] + 1
                        following.append(child)
        front = following

    if not blocks:
        return sorted((n for n in parent if depth[n] <= levels), key=lambda n: depth[n])
    chosen = set()
    for name in parent:
        if any(cell in blocks for _, cell, _ in loads[name]):
            while name is not None:
                chosen.add(name)
                name = parent[name]
    if not chosen:
        raise CheckError(f"no path from {port} reaches a block pin")
    return sorted(chosen, key=lambda n: depth[n])


def main():
    parser = argparse.ArgumentParser(description="core_clk trunk widths and currents")
    parser.add_argument("run", help="sign-off output folder of one level")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEF of every cell and block")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of the loads")
    parser.add_argument("--port", default="core_clk")
    parser.add_argument("--levels", type=int, default=2, help="levels of the tree from the port")
    parser.add_argument("--blocks", nargs="*", default=[], help="blocks whose clock pins end the trunk")
    parser.add_argument("--transition-ps", type=float,
                        help="clock transition for peak and RMS current; default: the run's clock slew")
    parser.add_argument("--report")
    args = parser.parse_args()

    report = []
    failed = []
    try:
        run = Path(args.run)
        def_file = run / "layout" / "final.def"
        for path in [def_file, args.tech_lef] + args.cell_lef + args.liberty:
            if not Path(path).is_file():
                raise CheckError(f"missing {path}")
        layers, order, tech_vias = read_tech_lef(args.tech_lef)
        min_width = {}
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1(?=\s)", Path(args.tech_lef).read_text(),
                                 re.S | re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
            if width:
                min_width[match.group(1)] = float(width.group(1))
        outputs = read_cell_pins(args.cell_lef)
        pin_caps = read_pin_caps(args.liberty)
        nets, components, rules = read_nets(def_file)
        trunk = trunk_nets(nets, components, outputs, args.port, args.levels, set(args.blocks))
        figures = json.loads((run / "report.json").read_text())["figures"]
        transition_ps = args.transition_ps
        if transition_ps is None:
            transition_ps = figures["clock_slew_ps"]

        # The clock rate is the run's own, the period that its sign-off timed
        period_figure = f"period_{args.port}_ns"
        if period_figure not in figures:
            raise CheckError(f"the run gives no {period_figure}")
        clock_mhz = 1e3 / figures[period_figure]

        caps = {}
        for stem in VOLTS:
            spef = run / "parasitics" / f"{stem}.spef"
            if not spef.is_file():
                raise CheckError(f"missing {spef}")
            caps[stem] = read_caps(spef, trunk)

        report.append(f"{run}: {len(trunk)} trunk nets of {args.port}, {clock_mhz:.2f} MHz, "
                      f"{transition_ps:.0f} ps transition")
        report.append(f"limits: {100 * LIMIT_SHARE:.0f}% of the DC limit at workload, {100 * LIMIT_SHARE_PEAK:.0f}% "
                      f"at {PEAK_MARGIN} x peak, on average current; RMS and peak are shown against the same "
                      f"limit at the trunk width and RMS also at the tapers, since the kit gives no limit of "
                      f"their own")
        report.append(f"{'net':34s} {'rule':13s} {'narrowest':>18s} {'taper':>8s} {'C pF':>7s} "
                      f"{'Iavg mA':>8s} {'Irms mA':>8s} {'Ipk mA':>7s} {'avg %':>6s} {'avg pk%':>7s} "
                      f"{'rms pk%':>7s} {'ipk pk%':>7s} {'rms tp%':>7s} {'via pk%':>7s}")
        segment_lines = []
        for name in trunk:
            net = nets[name]
            if not net["segments"]:
                raise CheckError(f"{name} is not routed")
            rule = rules.get(net["rule"], {})

            # Load pins, from the typical Liberty
            load_cap = 0.0
            for instance, pin in net["pins"]:
                cell = components.get(instance)
                if instance == "PIN" or pin in outputs.get(cell, ()):
                    continue
                if (cell, pin) not in pin_caps:
                    raise CheckError(f"no capacitance for {cell}/{pin}")
                load_cap += pin_caps[cell, pin]

            # Worst corner of C * V * f, wire and pins together
            amps = 0.0
            worst_stem = None
            for stem, volts in VOLTS.items():
                charge = (caps[stem][name] + load_cap) * 1e-12 * volts
                if charge * clock_mhz * 1e6 > amps:
                    amps = charge * clock_mhz * 1e6
                    worst_stem = stem
            charge = amps / (clock_mhz * 1e6)
            transition = transition_ps * 1e-12
            peak = charge / transition
            rms = charge * math.sqrt(2 * clock_mhz * 1e6 / transition)

            # Every segment is taken to carry the whole net's current.
            narrowest = None
            thin = set()
            worst_wire = worst_rms = worst_peak = worst_taper_rms = 0.0
            taper_length = 0.0
            for layer, (x0, y0), (x1, y1), taper in net["segments"]:
                width = min_width[layer] if taper or layer not in rule else rule[layer]
                length = abs(x1 - x0) + abs(y1 - y0)
                if taper:
                    taper_length = max(taper_length, length)
                    verdict = "taper"
                elif width < 2 * min_width[layer] - 1e-6:
                    thin.add((layer, width))
                    verdict = "THIN"
                else:
                    verdict = "ok"
                if length > 0 and (narrowest is None or width < narrowest[0]):
                    narrowest = (width, layer)
                limit = layers[layer]["limit"]
                worst_wire = max(worst_wire, amps * 1e3 / width / limit)
                if taper:
                    worst_taper_rms = max(worst_taper_rms, rms * 1e3 / width / limit)
                else:
                    worst_rms = max(worst_rms, rms * 1e3 / width / limit)
                    worst_peak = max(worst_peak, peak * 1e3 / width / limit)
                segment_lines.append(f"{name:34s} {layer:8s} ({x0:8.2f}, {y0:8.2f}) ({x1:8.2f}, {y1:8.2f}) "
                                     f"{length:7.2f} um {width:5.2f} um {2 * min_width[layer]:5.2f} um  {verdict}")
            for layer, width in sorted(thin):
                failed.append(f"{name}: {width:.2f} um wide on {layer}, under twice the minimum width")
            if taper_length > TAPER_LIMIT_UM:
                failed.append(f"{name}: {taper_length:.2f} um at the default width")
            worst_via = 0.0
            for via_name, _ in net["vias"]:
                via = tech_vias.get(via_name)
                if via is None:
                    raise CheckError(f"{name}: via {via_name} is not in the technology LEF")
                share = amps * 1e3 / via["cuts"] / layers[via["cut"]]["limit"]
                worst_via = max(worst_via, share)
            for kind, share in (("wire", worst_wire), ("via", worst_via)):
                if share > LIMIT_SHARE:
                    failed.append(f"{name}: {kind} at {100 * share * STRESS:.1f}% of the DC limit "
                                  f"at {PEAK_MARGIN} x peak")
            report.append(f"{name:34s} {str(net['rule']):13s} {narrowest[0]:6.2f} um {narrowest[1]:8s} "
                          f"{taper_length:5.2f} um {caps[worst_stem][name] + load_cap:7.4f} "
                          f"{amps * 1e3:8.4f} {rms * 1e3:8.4f} {peak * 1e3:7.3f} {100 * worst_wire:6.2f} "
                          f"{100 * worst_wire * STRESS:7.2f} {100 * worst_rms * STRESS:7.2f} "
                          f"{100 * worst_peak * STRESS:7.2f} {100 * worst_taper_rms * STRESS:7.2f} "
                          f"{100 * worst_via * STRESS:7.2f}")

        # Every segment against twice the minimum width
        report.append(f"segments: {len(segment_lines)}, width against twice the minimum "
                      f"(taper: pin access at the default width)")
        report.extend(segment_lines)
    except (CheckError, OSError, KeyError, ValueError, AttributeError) as error:
        report.append(f"cannot check: {error}")
        failed.append("check did not run")

    report.append("TRUNK FAIL: " + "; ".join(failed) if failed else "TRUNK PASS")
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
