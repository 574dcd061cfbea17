#!/usr/bin/env python3
# ============================================================================
# bench_runs.py -- file lists and verdicts of the chip bench's runs
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from netlist_function import figure_faults, workload_figures

# Goal of the largest latency, in rx_clk cycles
LATENCY_GOAL = 600

MACROS = 14


def run_name(entry):
    """Sign-off's name of a run: its plusargs without the plus signs, joined by commas."""
    words = entry.split()
    if not words or any(not re.fullmatch(r"\+\w+=[\w.,]+", word) for word in words):
        raise SystemExit(f"unparsed bench plusargs entry '{entry}'")
    return ",".join(word[1:] for word in words)


def run_test(entry):
    """The value of +test= of a run, such as workload or workload,windows."""
    found = re.search(r"(?:^|\s)\+test=([\w,]+)(?:\s|$)", entry)
    if not found:
        raise SystemExit(f"bench plusargs entry '{entry}' has no +test=")
    return found.group(1)


def read_design(path):
    design = json.loads(Path(path).read_text())
    bench = design["bench"]
    runs = {run_name(entry): entry.split() for entry in bench["plusargs"]}
    period = design["clocks"][0]["period_ns"]
    return design["files"], bench, runs, period


def single_test(name):
    """workload for the run test=workload,revision=0x0500; None for a run of several cases."""
    fields = name.split(",")
    if "divider=" in name or any("=" not in field for field in fields):
        return None
    return dict(field.split("=", 1) for field in fields).get("test")


# ----------------------------------------------------------------------------
# Plan: one file list per run
# ----------------------------------------------------------------------------

def plan(args):
    design_files, bench, runs, period = read_design(args.design)
    if bench["top"] != "tcd_tb":
        raise SystemExit(f"{args.design}: bench top is {bench['top']}, not tcd_tb")

    # A run is picked by its whole name, by its +test= value, or by one of
    # its plusargs (divider=13 picks the run of both dividers)
    def picks(test, name):
        if "=" in test:
            return test == name or test in name.split(",")
        return test == run_test(" ".join(runs[name]))

    names = list(runs)
    if args.test:
        picked = [name for name in names if any(picks(test, name) for test in args.test)]
        unknown = sorted(test for test in args.test if not any(picks(test, name) for name in names))
        if unknown:
            raise SystemExit(f"{args.design}: the bench has no run {', '.join(unknown)}")
        names = picked

    files = (design_files if args.rtl else []) + args.file + bench["files"] + args.bench_file
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        raise SystemExit(f"missing {', '.join(missing)}")

    out = Path(args.out)
    for name in names:
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        for stale in ("sim.log", "status", "violations.txt"):
            (folder / stale).unlink(missing_ok=True)
        # Added plusargs come first, so that they win over the run's own
        # where both give a value, and the period comes last, as in sign-off
        lines = [str(Path(path).resolve()) for path in files]
        lines += args.plusarg + runs[name] + [f"+period_ns={period}"]
        (folder / "files.f").write_text("\n".join(lines) + "\n")
    (out / "plan.txt").write_text(" ".join(names) + "\n")
    print(" ".join(names))
    return 0


# ----------------------------------------------------------------------------
# Judge: verdict, time and figures of every planned run
# ----------------------------------------------------------------------------

def run_result(folder):
    """Exit code, seconds, verdict and log of one run."""
    status = (folder / "status").read_text().split()
    if len(status) != 3:
        raise ValueError(f"{folder / 'status'} unreadable")
    code = int(status[0])
    seconds = float(status[2]) - float(status[1])
    text = (folder / "sim.log").read_text(errors="replace")
    verdicts = re.findall(r"^BENCH (?:PASS|FAIL).*$", text, re.M)
    verdict = verdicts[-1] if verdicts else ""
    first_error = next((line for line in text.splitlines() if re.search(r"\berror\b", line, re.I)), "")
    if code == 124:
        verdict = verdict or "timeout"
    elif not verdict:
        lines = [line for line in text.splitlines() if line.strip()]
        verdict = "no verdict: " + (first_error or (lines[-1] if lines else "empty log"))
    return code, seconds, verdict, text


def bist_summary(text):
    found = re.findall(r"^CHIP BIST (\d+) tests, (\d+) failing, (\d+) macro models$", text, re.M)
    if not found:
        raise ValueError("no BIST summary")
    return tuple(int(value) for value in found[-1])


def reset_assertions(text):
    """Times in ps of the monitor's assertions of core_rst_n and rx_rst_n, with the reset's name."""
    found = [(int(time), reset) for reset, time
             in re.findall(r"^CHIP RESET (core_rst_n|rx_rst_n) asserted at (\d+) ps$", text, re.M)]
    missing = [reset for reset in ("core_rst_n", "rx_rst_n") if reset not in {name for _, name in found}]
    if missing:
        raise ValueError(f"no {' or '.join(missing)} assertion from the monitor")
    return sorted(found)


def run_parts(text):
    """Each part's name and core_clk period, with the times in ps between which it began."""
    parts = []
    latest = 0
    for line in text.splitlines():
        part = re.match(r"PART (.*): core_clk (\d+) ps,", line)
        stamp = re.match(r"CHIP .* at (\d+) ps$", line)
        if part:
            parts.append({"name": part.group(1), "period": int(part.group(2)), "after": latest, "before": None})
        elif stamp:
            latest = int(stamp.group(1))
            for entry in parts:
                if entry["before"] is None:
                    entry["before"] = latest
    if not parts:
        raise ValueError("no PART line with a core_clk period")
    return parts


def core_period_at(parts, time):
    """The core_clk period of the part in which a time in ps falls."""
    # The PART line carries no time, so a part begins somewhere between the
    # monitor's lines around it. A time there that could lie in either of two
    # parts is placed only if both have the same period.
    candidates = [part for index, part in enumerate(parts)
                  if part["after"] <= time and (index + 1 == len(parts) or parts[index + 1]["before"] is None
                                                or time < parts[index + 1]["before"])]
    periods = {part["period"] for part in candidates}
    if len(periods) != 1:
        names = ", ".join(part["name"] for part in candidates) or "no part"
        raise ValueError(f"violation at {time} ps can't be placed in a part ({names})")
    return periods.pop()


def reference_lines(text):
    return [line for line in text.splitlines() if re.match(r"(checked \d+ decisions|FIGURE |BENCH )", line)]


def judge(args):
    out = Path(args.out)
    rows = []
    lines = []
    failed = []
    total = 0.0
    names = (out / "plan.txt").read_text().split() if (out / "plan.txt").is_file() else []
    if not names:
        failed.append("no planned runs")

    for name in names:
        folder = out / name
        try:
            code, seconds, verdict, text = run_result(folder)
        except (OSError, ValueError) as error:
            rows.append((name, "MISS", "-", f"did not run ({error})"))
            failed.append(f"{name} did not run")
            continue
        total += seconds
        passed = code == 0 and verdict == "BENCH PASS"
        note = verdict if passed or code in (0, 124) else f"exit {code}, {verdict}"

        # The same decisions and figures as the reference simulator
        if args.reference:
            reference = Path(args.reference) / f"{name}.log"
            if not reference.is_file():
                passed = False
                note += f"; no reference log {reference}"
            elif reference_lines(reference.read_text(errors="replace")) != reference_lines(text):
                passed = False
                note += "; differs from the reference: " + " | ".join(reference_lines(text))

        try:
            if args.chip and single_test(name) == "workload":
                throughput, latency, spread = workload_figures(folder / "sim.log")
                faults = figure_faults(throughput, latency, spread)
                if latency > LATENCY_GOAL:
                    faults.append(f"latency {latency:.0f} above {LATENCY_GOAL}")
                lines.append(f"workload: throughput {throughput:.0f}%, latency {latency:.0f} cycles, "
                             f"spread {spread:.0f}")
                if faults:
                    passed = False
                    note += "; " + ", ".join(faults)
            if args.chip and single_test(name) in ("bist", "faults"):
                tests, failing, models = bist_summary(text)
                lines.append(f"{name}: {tests} BIST tests ended, {failing} with mbist_fail, "
                             f"{models} macro models")
                wanted = failing == 0 if single_test(name) == "bist" else 0 < failing
                if tests == 0 or models != MACROS or not wanted:
                    passed = False
                    note += f"; BIST {tests} tests, {failing} failing, {models} models"
            if args.allowed_violations:
                released = re.findall(r"^CHIP RESET released at (\d+) ps$", text, re.M)
                if not released:
                    raise ValueError("no reset release")
                listed = [line.split() for line in (folder / "violations.txt").read_text().splitlines()]
                if any(len(fields) != 3 for fields in listed):
                    raise ValueError("violations.txt unreadable")
                early = [fields for fields in listed if int(fields[0]) < int(released[0])]
                synchronizers = [fields for fields in listed
                                 if fields not in early and re.search(args.allowed_violations, fields[1])]

                # A reset's clear moves register outputs at any phase of the
                # clocks, and the checks downstream of them may fail, but the
                # state that such a failure upsets is discarded by the same
                # reset. A violation up to one core_clk period of its own part
                # after an assertion is taken as such a transient. A register
                # with an asynchronous reset (PN0 or PN1 in its name) is held
                # by the reset from the arrival of the clear, which takes up to
                # the clear delay after the pin, so its window is longer by that
                # delay. Macros and registers without a reset keep their state
                # across a reset, and keep the window of one period.
                assertions = reset_assertions(text)
                parts = run_parts(text)
                transients = []
                for fields in listed:
                    if fields in early or fields in synchronizers:
                        continue
                    time = int(fields[0])
                    window = core_period_at(parts, time)
                    if re.search(r"\$_[A-Z]*_[PN]{2}[01]", fields[1]):
                        window += args.clear_delay
                    delays = {reset: time - start for start, reset in assertions if 0 <= time - start <= window}
                    if delays:
                        delay = min(delays.values())
                        resets = " and ".join(reset for reset, value in sorted(delays.items()) if value == delay)
                        transients.append((fields, delay, resets, window))
                excused = [item[0] for item in transients]
                others = [" ".join(fields[1:]) for fields in listed
                          if fields not in early and fields not in synchronizers and fields not in excused]
                lines.append(f"{name}: {len(listed)} timing-check violations, {len(early)} under the first "
                             f"reset, {len(synchronizers)} on synchronizer first stages, {len(transients)} "
                             f"after a reset assertion, {len(others)} others")
                lines += [f"  after a reset assertion: {' '.join(fields)}, {delay} ps after {resets} fell, "
                          f"window {window} ps" for fields, delay, resets, window in transients]
                if others:
                    passed = False
                    note += f"; timing check {others[0]}" + (f" and {len(others) - 1} more" if len(others) > 1 else "")
        except (OSError, ValueError) as error:
            passed = False
            note += f"; {error}"

        rows.append((name, "pass" if passed else "MISS", f"{seconds:.1f}", note))
        if not passed:
            failed.append(name)

    width = max([len(row[0]) for row in rows] + [10])
    table = [f"{'run':{width}s} {'result':6s} {'seconds':>7s}  note"]
    table += [f"{name:{width}s} {result:6s} {seconds:>7s}  {note}" for name, result, seconds, note in rows]
    table += lines
    table.append(f"{len(rows)} runs in {total:.1f} s")
    table.append(f"{args.word} FAIL: {', '.join(failed)}" if failed else f"{args.word} PASS")
    text = "\n".join(table) + "\n"
    sys.stdout.write(text)
    (out / "summary.txt").write_text(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="file lists and verdicts of the chip bench's runs")
    commands = parser.add_subparsers(dest="command", required=True)

    planner = commands.add_parser("plan", help="one file list per run of the design's bench")
    planner.add_argument("out")
    planner.add_argument("--design", default="design.json")
    planner.add_argument("--rtl", action="store_true", help="simulate the design's own files")
    planner.add_argument("--file", action="append", default=[], help="models or netlists, before the bench")
    planner.add_argument("--bench-file", action="append", default=[], help="after the bench")
    planner.add_argument("--test", action="append", default=[], help="only this run")
    planner.add_argument("--plusarg", action="append", default=[], help="added to every run, such as +name=value")

    judge_parser = commands.add_parser("judge", help="verdicts of the planned runs")
    judge_parser.add_argument("out")
    judge_parser.add_argument("--chip", action="store_true", help="also check figures and BIST results")
    judge_parser.add_argument("--reference", help="folder of another simulator's logs, NAME.log")
    judge_parser.add_argument("--word", default="BENCH RUNS")
    judge_parser.add_argument("--allowed-violations", metavar="REGEX",
                              help="instances whose timing-check violations are accepted, from violations.txt")
    judge_parser.add_argument("--clear-delay", type=int, default=0, metavar="PS",
                              help="latest arrival of a reset's clear at a register after the pin")

    args = parser.parse_args()
    return plan(args) if args.command == "plan" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
