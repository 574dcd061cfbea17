#!/usr/bin/env python3
# ============================================================================
# peak_power.py -- workload power in windows of one block period
# ============================================================================

import argparse
import bisect
import json
import os
import re
import shlex
import subprocess
import sys
import time
from operator import itemgetter
from pathlib import Path

# One engine's block period, 3072 ns at either divider, stepped by a quarter
WINDOW_NS = 3072.0
STEPS_PER_WINDOW = 4

# The windows' mean must come this close to sign-off's figure of the run
AGREEMENT_PCT = 3.0

STA = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit"]
STA_TIMEOUT_S = 3600
TCL = Path(__file__).with_name("peak_power.tcl")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sign-off's activity run
# ----------------------------------------------------------------------------

def command_words(path, marker):
    """Words of the logged command that holds marker, after its 'cd DIR &&'."""
    for line in Path(path).read_text().splitlines():
        words = shlex.split(line)
        if any(word.startswith(marker) for word in words):
            if len(words) > 3 and words[0] == "cd" and words[2] == "&&":
                return words[1], words[3:]
            return None, words
    raise CheckError(f"{path}: no command with {marker}")


def read_activity_run(run):
    """Bench top, sources, defines, plusargs, span and design scope of the activity run."""
    activity = run / "activity"
    root, build = command_words(activity / "build.log.cmd", "--top-module")
    _, bench = command_words(activity / "run.log.cmd", "+so_counts")
    top = build[build.index("--top-module") + 1]
    sources = [word for word in build if not word.startswith(("-", "+")) and word.endswith((".sv", ".v"))]
    includes = [word[2:] for word in build if word.startswith("-I")]
    defines = [word[2:] for word in build if word.startswith("-D")]

    # Bench arguments, less the simulator's own and sign-off's counter
    plusargs = [word for word in bench if word.startswith("+") and not word.startswith(("+verilator+", "+so_"))]
    span = {}
    for word in bench:
        found = re.match(r"\+so_(from|to)_ns=([\d.eE+-]+)$", word)
        if found:
            span[found.group(1)] = float(found.group(2))

    log = (activity / "run.log").read_text()
    place = re.search(r"^SIGNOFF place (\S+)\.signoff_place$", log, re.M)
    reset = re.search(r"^SIGNOFF reset \S+ ([\d.]+)$", log, re.M)
    clock = re.search(r"^SIGNOFF clock (\S+) ([\d.]+) \d+$", log, re.M)
    if not (place and reset and clock):
        raise CheckError(f"{activity / 'run.log'}: no SIGNOFF place, reset or clock line")
    return {
        "root": root, "top": top, "sources": sources, "includes": includes, "defines": defines,
        "plusargs": plusargs, "from_ns": span.get("from", 0.0), "to_ns": span.get("to"),
        "end_ns": float(reset.group(1)), "scope": place.group(1).replace(".", "/"),
        "clock": clock.group(1), "period_ns": float(clock.group(2)),
    }


def modules(path):
    return set(re.findall(r"^\s*module\s+([\w$]+)", Path(path).read_text(), re.M))


def harness(args):
    """File list of the workload run on the final netlist, and the facts that measure needs."""
    run = Path(args.run).resolve()
    out = Path(args.out)
    netlist = run / "layout" / "final.v"
    bench = read_activity_run(run)
    for path in [netlist] + [Path(model) for model in args.models]:
        if not path.is_file():
            raise CheckError(f"missing {path}")

    # Sign-off's paths under the project root it ran in are taken here, in this
    # project's root, so that a clone elsewhere runs its own files.
    def local(path):
        root = (bench["root"] or "").rstrip("/")
        if root and path == root:
            return "."
        if root and path.startswith(root + "/"):
            return path[len(root) + 1:]
        return path

    # The flattened netlist becomes the final netlist, and sign-off's model file
    # the cell models with the macro models that it includes.
    netlist_modules = modules(netlist)
    files = list(args.models)
    for source in bench["sources"]:
        path = Path(source).resolve()
        if path.name == "models.sv" and path.parent == run / "activity":
            included = re.findall(r'^`include "([^"]+)"', path.read_text(), re.M)
            files.extend(local(name) for name in included)
        elif path.name == "flat.sv" and path.parent == run / "activity":
            files.append(str(netlist))
        elif path.is_relative_to(run):
            continue
        elif not modules(local(source)) & netlist_modules:
            files.append(local(source))
    for path in files:
        if not Path(path).is_file():
            raise CheckError(f"missing {path}")

    lines = files + [f"+incdir+{local(path)}" for path in bench["includes"]]
    lines += [f"+define+{define}" for define in bench["defines"]] + bench["plusargs"]
    out.mkdir(parents=True, exist_ok=True)
    (out / "files.f").write_text("\n".join(lines) + "\n")
    (out / "bench.json").write_text(json.dumps(bench, indent=1) + "\n")
    print(bench["top"])
    return 0


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

def read_vcd(path):
    """Header, value section, tick length in ns, and the ids of one bit and of more."""
    text = Path(path).read_text()
    mark = text.find("$enddefinitions")
    if mark < 0:
        raise CheckError(f"{path}: no $enddefinitions")
    split = text.index("\n", mark) + 1
    header, body = text[:split], text[split:]
    if not body.endswith("\n"):
        body += "\n"
    scale = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end", header)
    if not scale:
        raise CheckError(f"{path}: unreadable $timescale")
    tick_ns = int(scale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[scale.group(2)]
    scalars, vectors = {}, {}
    for kind, width, ident in re.findall(r"\$var\s+(\S+)\s+(\d+)\s+(\S+)\s", header):
        if width == "1" and kind not in ("real", "realtime"):
            scalars[ident] = None
        else:
            vectors[ident] = None
    return header, body, tick_ns, list(scalars), list(vectors)


def timestamps(body):
    """Time and offset of each '#' line of the value section."""
    starts = [0] if body.startswith("#") else []
    at = body.find("\n#")
    while at >= 0:
        starts.append(at + 1)
        at = body.find("\n#", at + 1)
    offsets = starts
    times = [int(body[start + 1:body.index("\n", start)]) for start in starts]
    return times, offsets


def plan_windows(first_ns, last_ns, window_ns, step_ns):
    """Window starts over the span, the last one ending at its end."""
    if last_ns - first_ns < window_ns:
        raise CheckError(f"span {first_ns:.1f} to {last_ns:.1f} ns is shorter than one window")
    count = int((last_ns - first_ns - window_ns) / step_ns + 1e-9) + 1
    starts = [first_ns + k * step_ns for k in range(count)]
    if starts[-1] + window_ns < last_ns - 1e-6:
        starts.append(last_ns - window_ns)
    return starts


def write_windows(vcd, out, bench, window_ns, step_ns):
    """One VCD per window: header, the values at its start, and the changes inside it."""
    header, body, tick_ns, scalar_ids, vector_ids = read_vcd(vcd)
    times, offsets = timestamps(body)
    if not times:
        raise CheckError(f"{vcd}: no time steps")
    vcd_end_ns = times[-1] * tick_ns
    first_ns = bench["from_ns"]
    last_ns = bench["to_ns"] if bench["to_ns"] is not None else vcd_end_ns
    if last_ns > vcd_end_ns + 1e-6:
        raise CheckError(f"{vcd} ends at {vcd_end_ns:.1f} ns, before the span's end {last_ns:.1f} ns")
    starts = plan_windows(first_ns, last_ns, window_ns, step_ns)

    def position(tick):
        """Offset of the first time step after tick."""
        index = bisect.bisect_right(times, tick)
        return offsets[index] if index < len(offsets) else len(body)

    # Running values. Past the first time steps a line is keyed by what
    # follows its first character, which for a one-bit change is its id. A
    # time line's key is longer than any id once the time has more digits,
    # and the commands ($dumpvars, $end) only come ahead of that.
    tail = itemgetter(slice(1, None))
    vector_line = re.compile(r"\n([br][^ \n]*) ([^\n]+)")
    exact = position(10 ** max(map(len, scalar_ids + vector_ids)) - 1)
    bits, words = {}, {}

    def advance(begin, stop):
        words.update((ident, value) for value, ident in vector_line.findall(body, max(begin - 1, 0), stop))
        for line in body[begin:min(stop, exact)].split("\n"):
            if line[:1] in ("0", "1", "x", "z", "X", "Z"):
                bits[line[1:]] = line
        begin = max(begin, exact)
        if begin < stop:
            if body.find("\n$", begin - 1, stop) >= 0:
                raise CheckError(f"{vcd}: a command among the value changes after {exact} bytes")
            lines = body[begin:stop].split("\n")
            bits.update(zip(map(tail, lines), lines))

    done = 0
    windows = []
    (out / "windows").mkdir(parents=True, exist_ok=True)
    for number, start_ns in enumerate(starts):
        start = round(start_ns / tick_ns)
        end = round((start_ns + window_ns) / tick_ns)
        upto = position(start)
        advance(done, upto)
        done = upto

        values = [bits[ident] for ident in scalar_ids if bits.get(ident, " ")[0] in "01xzXZ"]
        values += [f"{words[ident]} {ident}" for ident in vector_ids if ident in words]
        changes = body[upto:position(end)]
        path = out / "windows" / f"w{number:03d}.vcd"
        with open(path, "w") as file:
            file.write(header)
            file.write(f"#{start}\n$dumpvars\n")
            file.write("\n".join(values))
            file.write("\n$end\n")
            file.write(changes)
            if times[bisect.bisect_right(times, end) - 1] != end:
                file.write(f"#{end}\n")
        windows.append({"file": str(path), "start_ns": start * tick_ns, "end_ns": end * tick_ns})
    return windows, vcd_end_ns


# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------

def power_setup(run):
    """Libraries, database and parasitics of sign-off's power run."""
    script = (run / "power" / "power.tcl").read_text()
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    odb = re.search(r'^set ::so::odb "([^"]+)"$', script, re.M)
    spef = re.search(r'^set ::so::spef "([^"]*)"$', script, re.M)
    if not (libs and odb and spef and spef.group(1)):
        raise CheckError(f"{run / 'power' / 'power.tcl'}: no libraries, database or parasitics")
    return re.findall(r'"([^"]+)"', libs.group(1)), odb.group(1), spef.group(1)


def measure_power(run, out, bench, windows, blocks, jobs):
    """Total power and the blocks' share of every window, from jobs sessions side by side."""
    libs, odb, spef = power_setup(run)
    environment = dict(os.environ, PEAK_LIBS=" ".join(libs), PEAK_ODB=odb, PEAK_SPEF=spef,
                       PEAK_PORTS=str(run / "power" / "ports.sdc"), PEAK_SCOPE=bench["scope"],
                       PEAK_PERIOD_NS=str(bench["period_ns"]), PEAK_BLOCKS=" ".join(blocks))
    sessions = []
    for job in range(min(jobs, len(windows))):
        share = out / f"power{job}.txt"
        share.write_text("".join(window["file"] + "\n" for window in windows[job::jobs]))
        log = open(out / f"power{job}.log", "w")
        process = subprocess.Popen(STA + [str(TCL)], env=dict(environment, PEAK_WINDOWS=str(share)),
                                   stdout=log, stderr=subprocess.STDOUT)
        sessions.append((process, log, out / f"power{job}.log"))
    failed = []
    for process, log, path in sessions:
        try:
            status = process.wait(timeout=STA_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            status = "time-out"
        log.close()
        text = path.read_text()
        if status != 0 or "PEAK DONE" not in text or "PEAK ERROR" in text:
            failed.append(f"{path} (exit {status})")
    if failed:
        raise CheckError("power sessions failed: " + ", ".join(failed))

    # Each window names the pins that its VCD annotated just ahead of its line.
    annotated = {}
    for _, _, path in sessions:
        count = None
        for line in path.read_text().splitlines():
            found = re.match(r"Annotated (\d+) pin activities", line)
            if found:
                count = int(found.group(1))
            found = re.match(r"PEAK WINDOW (\S+)$", line)
            if found:
                annotated[found.group(1)] = count
                count = None
            found = re.match(r"unannotated\s+(\d+)$", line)
            if found and int(found.group(1)):
                raise CheckError(f"{path}: {found.group(1)} pins without activity")
    counts = {annotated.get(window["file"]) for window in windows}
    if None in counts or len(counts) != 1:
        raise CheckError(f"windows annotated unequal pin counts: {sorted(map(str, counts))}")

    for window in windows:
        stem = Path(window["file"]).with_suffix("")
        window["total_mw"] = 1e3 * json_total(Path(f"{stem}.power.json"))
        window["blocks_mw"] = {}
        if blocks:
            for name, watts in json_instances(Path(f"{stem}.blocks.json")).items():
                window["blocks_mw"][name] = 1e3 * watts
        window["own_mw"] = window["total_mw"] - sum(window["blocks_mw"].values())
    return counts.pop()


def json_total(path):
    return float(json.loads(path.read_text())["Total"]["total"])


def json_instances(path):
    rows = json.loads(path.read_text())
    if not rows:
        raise CheckError(f"{path}: no instances")
    return {row["name"]: float(row["total"]) for row in rows}


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def signoff_blocks(run, report, blocks):
    """Count of each block's instances, and the figure that sign-off counts each with."""
    counts = dict.fromkeys(blocks, 0)
    with open(run / "power" / "instances.tsv") as table:
        next(table)
        for line in table:
            cell = line.split("\t")[1]
            if cell in counts:
                counts[cell] += 1
    figures = {}
    for note in report["checks"]["power"].get("notes", []):
        found = re.search(r"each (\S+) counts with the ([\d.]+) mW", note)
        if found and found.group(1) in counts:
            figures[found.group(1)] = float(found.group(2))
    missing = [cell for cell in blocks if not counts[cell] or cell not in figures]
    if missing:
        raise CheckError(f"{run}: no instances of {', '.join(missing)}, or no figure that sign-off counts them with")
    return {cell: (counts[cell], figures[cell]) for cell in blocks}


def judge(args, run, bench, windows, annotated, vcd_end_ns, seconds):
    report = json.loads((run / "report.json").read_text())
    signoff_mw = float(report["figures"]["power_mw"])
    top = report.get("top")
    step_ns = args.window_ns / STEPS_PER_WINDOW
    lines = [f"{run}: {top}, workload run {' '.join(bench['plusargs'])} of the final netlist",
             f"windows: {args.window_ns:.1f} ns, step {step_ns:.1f} ns, {len(windows)} windows "
             f"from {windows[0]['start_ns']:.1f} to {windows[-1]['end_ns']:.1f} ns",
             f"simulation: ends at {vcd_end_ns:.1f} ns, sign-off's run at {bench['end_ns']:.1f} ns; "
             f"{annotated} pins annotated in each window"]
    failed = []
    if abs(bench["end_ns"] - vcd_end_ns) > step_ns:
        failed.append(f"simulated run ends {vcd_end_ns - bench['end_ns']:+.1f} ns from sign-off's")

    # The level's own cells. Blocks that sign-off counts with their own run's
    # figure are taken out of both sides.
    signed = signoff_blocks(run, report, args.block) if args.block else {}
    own_signoff = signoff_mw - sum(count * each for count, each in signed.values())
    own_average = sum(window["own_mw"] for window in windows) / len(windows)
    deviation = 100 * (own_average - own_signoff) / own_signoff
    peak_window = max(windows, key=lambda window: window["own_mw"])
    name = "own cells" if signed else "all cells"
    lines.append(f"{name}: average of windows {own_average:.3f} mW, sign-off {own_signoff:.3f} mW "
                 f"({deviation:+.2f}%, limit {AGREEMENT_PCT:.0f}%), highest window {peak_window['own_mw']:.3f} mW "
                 f"from {peak_window['start_ns']:.1f} ns")
    if abs(deviation) > AGREEMENT_PCT:
        failed.append(f"average of windows {deviation:+.2f}% from sign-off's figure")
    summary = {"top": top, "run": str(run), "window_ns": args.window_ns, "step_ns": step_ns,
               "windows": len(windows), "signoff_mw": signoff_mw, "own_signoff_mw": own_signoff,
               "own_average_mw": own_average, "own_peak_mw": peak_window["own_mw"],
               "peak_start_ns": peak_window["start_ns"]}

    # Each block counts with its own run's peak, whenever that falls.
    peak, average = peak_window["own_mw"], own_average
    parts = []
    for cell, path in zip(args.block, args.block_summary):
        block = read_summary(path)
        count, each = signed[cell]
        if block["top"] != cell or block["verdict"] != "pass":
            raise CheckError(f"{path}: a {block['verdict']} summary of {block['top']}, not a passed {cell}")

        # Sign-off's note gives the block's figure to 0.01 mW.
        if abs(each - block["signoff_mw"]) > 0.006:
            raise CheckError(f"{path}: {cell} signed off at {block['signoff_mw']:.3f} mW, and this run "
                             f"counts it with {each:.2f} mW")
        peak += count * block["peak_mw"]
        average += count * block["average_mw"]
        parts.append({"cell": cell, "count": count, "peak_mw": block["peak_mw"],
                      "average_mw": block["average_mw"], "summary": str(path)})
        lines.append(f"block: {count} x {cell}, peak {block['peak_mw']:.3f} mW and average of windows "
                     f"{block['average_mw']:.3f} mW of its own run ({path})")
    if parts:
        lines.append("peak: the own cells' highest window plus each block's peak, wherever each falls")

    summary.update(average_mw=average, peak_mw=peak, peak_over_average=peak / average, blocks=parts)
    lines.append(f"peak: {peak:.3f} mW, average {average:.3f} mW, peak/average {peak / average:.4f}")
    if seconds:
        lines.append("run time: " + ", ".join(f"{step} {value:.0f} s" for step, value in seconds.items()))
    lines.append(f"{'start_ns':>10s} {'end_ns':>10s} {'total_mw':>10s} {'own_mw':>10s}")
    lines.extend(f"{w['start_ns']:10.1f} {w['end_ns']:10.1f} {w['total_mw']:10.3f} {w['own_mw']:10.3f}"
                 for w in windows)
    summary["verdict"] = "fail" if failed else "pass"
    lines.append("PEAK FAIL: " + "; ".join(failed) if failed else "PEAK PASS")
    return lines, summary, failed


def read_summary(path):
    summary = json.loads(Path(path).read_text().splitlines()[0])
    for key in ("top", "verdict", "signoff_mw", "peak_mw", "average_mw"):
        if key not in summary:
            raise CheckError(f"{path}: no {key}")
    return summary


def measure(args):
    run = Path(args.run)
    out = Path(args.out)
    bench = json.loads((out / "bench.json").read_text())
    if len(args.block) != len(args.block_summary):
        raise CheckError("each --block needs its --block-summary")
    seconds = {}

    # Windows and their power, or the table of an earlier measurement
    if args.windows:
        table = json.loads(Path(args.windows).read_text())
        windows, annotated, vcd_end_ns = table["windows"], table["annotated"], table["vcd_end_ns"]
    else:
        began = time.time()
        windows, vcd_end_ns = write_windows(Path(args.vcd), out, bench, args.window_ns,
                                            args.window_ns / STEPS_PER_WINDOW)
        seconds["windows"] = time.time() - began
        began = time.time()
        annotated = measure_power(run, out, bench, windows, args.block, args.jobs)
        seconds["power"] = time.time() - began
        (out / "windows.json").write_text(json.dumps({"annotated": annotated, "vcd_end_ns": vcd_end_ns,
                                                      "windows": windows}) + "\n")
        if not args.keep:
            for path in (out / "windows").glob("w*.vcd"):
                path.unlink()

    lines, summary, failed = judge(args, run, bench, windows, annotated, vcd_end_ns, seconds)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).write_text(text)
    if args.summary:
        Path(args.summary).write_text(json.dumps(summary) + "\n")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="workload power in windows of one block period")
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("harness", help="file list of the workload run on the final netlist")
    setup.add_argument("run", help="sign-off output folder of one level")
    setup.add_argument("out")
    setup.add_argument("--models", nargs="+", default=[], help="cell models")

    judged = commands.add_parser("measure", help="power of each window, and its peak")
    judged.add_argument("run", help="sign-off output folder of one level")
    judged.add_argument("out", help="folder of the harness")
    judged.add_argument("--vcd", help="value changes of the workload run")
    judged.add_argument("--windows", help="window table of an earlier measurement, in place of --vcd")
    judged.add_argument("--window-ns", type=float, default=WINDOW_NS)
    judged.add_argument("--jobs", type=int, default=4)
    judged.add_argument("--block", action="append", default=[], help="cell counted with its own run's peak")
    judged.add_argument("--block-summary", action="append", default=[], help="summary of that block's run")
    judged.add_argument("--keep", action="store_true", help="keep the windows' VCD files")
    judged.add_argument("--report")
    judged.add_argument("--summary")
    args = parser.parse_args()

    try:
        if args.command == "harness":
            return harness(args)
        if not args.vcd and not args.windows:
            raise CheckError("give --vcd or --windows")
        return measure(args)
    except (CheckError, OSError, KeyError, ValueError, IndexError, json.JSONDecodeError) as error:
        message = f"PEAK FAIL: cannot check: {error}"
        print(message)
        if getattr(args, "report", None):
            Path(args.report).write_text(message + "\n")
        if getattr(args, "summary", None):
            Path(args.summary).write_text(json.dumps({"verdict": "fail", "error": str(error)}) + "\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
