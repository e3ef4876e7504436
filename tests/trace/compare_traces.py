#!/usr/bin/env python3
"""Pin traces of the testbench's runs on two RTL trees, compared run by run."""

import argparse
import gzip
import itertools
import json
import multiprocessing
import re
import sys
from pathlib import Path

HEX_DIGITS = "0123456789abcdefxz"
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)\s*,?\s*(//.*)?$")
PASS_LINE = "BENCH PASS"


def bench_runs(design_path, probe_tests):
    """Name, bench (main or probes) and plusargs of the main bench's runs, then of the probe runs."""
    design = json.loads(Path(design_path).read_text())
    period = design["clocks"][0]["period_ns"]
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        runs.append((name, "main", f"{plusargs} +period_ns={period}"))
    for test in probe_tests:
        runs.append((f"probes test={test}", "probes", f"+test={test} +period_ns={period}"))
    return runs


def listed_runs(path):
    """Number, name and bench of each line of a runs file."""
    runs = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or fields[2] not in ("main", "probes"):
            raise SystemExit(f"{path}: unreadable run line '{line}'")
        runs.append((int(fields[0]), fields[1], fields[2]))
    return runs


def top_ports(top_path, top_name):
    ports = []
    inside = False
    for line in Path(top_path).read_text().splitlines():
        if re.match(rf"^\s*module\s+{top_name}\b", line):
            inside = True
            continue
        if not inside:
            continue
        if re.match(r"^\s*\);", line):
            break
        match = PORT_DECLARATION.match(line)
        if match:
            ports.append(match.group(2))
    return ports


class Trace:
    """Settled value of each pin at the end of every time step in which it changed, read as a stream."""

    def __init__(self, log_path, ports):
        self.log_path = log_path
        self.ports = ports
        self.order = {port: index for index, port in enumerate(ports)}
        self.count = 0
        self.problems = []
        self.last_other_line = None
        self.fail_lines = 0

    def events(self):
        order = self.order
        recorded = {}
        pending = {}
        step = None

        def settle():
            for changed in sorted(pending, key=order.__getitem__):
                if recorded.get(changed) != pending[changed]:
                    recorded[changed] = pending[changed]
                    self.count += 1
                    yield step, changed, pending[changed]

        opener = gzip.open if str(self.log_path).endswith(".gz") else open
        with opener(self.log_path, "rt", errors="replace") as log:
            for number, line in enumerate(log, 1):
                if not line.startswith("PORT "):
                    line = line.strip()
                    if line:
                        self.last_other_line = line
                        if line.startswith("BENCH FAIL"):
                            self.fail_lines += 1
                    continue
                fields = line.split()
                if len(fields) != 4 or not fields[1].isdigit() or fields[3].lower().strip(HEX_DIGITS):
                    self.problems.append(f"unparsed trace line {number}")
                    break
                time, port, value = int(fields[1]), fields[2], fields[3].lower()
                if port not in order:
                    self.problems.append(f"pin {port} is not a port of the top")
                    break
                if time != step:
                    if step is not None and time < step:
                        self.problems.append(f"time goes back at line {number}")
                        break
                    yield from settle()
                    step = time
                    pending = {}
                pending[port] = value
        yield from settle()

        missing = [port for port in self.ports if port not in recorded]
        if not self.count:
            self.problems.append("empty trace")
        elif missing:
            self.problems.append("no value for " + " ".join(missing))
        if self.fail_lines:
            self.problems.append(f"{self.fail_lines} BENCH FAIL lines")
        if self.last_other_line != PASS_LINE:
            self.problems.append(f"last line is '{self.last_other_line}', not {PASS_LINE}")


def first_difference(reference, candidate):
    """Events alike, and the time, port and both values after that step where the traces part.

    Both traces are read to their end, so that their counts and problems are complete."""
    order = reference.order
    values = ({}, {})
    streams = (reference.events(), candidate.events())
    matched = 0
    difference = None
    for left, right in itertools.zip_longest(*streams):
        if left == right:
            values[0][left[1]] = left[2]
            values[1][left[1]] = left[2]
            matched += 1
            continue
        # The earlier event, and in one step the port first in the top's order, is where the traces
        # part: the other side has no change of that port in that step.
        time, position = min((event[0], order[event[1]]) for event in (left, right) if event is not None)
        port = reference.ports[position]
        for side, (event, stream) in enumerate(zip((left, right), streams)):
            while event is not None and event[0] <= time:
                values[side][event[1]] = event[2]
                event = next(stream, None)
        difference = (time, port, values[0].get(port, "none"), values[1].get(port, "none"))
        break
    for stream in streams:
        for _ in stream:
            pass
    return matched, difference


def log_path(folder, number):
    for name in (f"run{number:02d}.log.gz", f"run{number:02d}.log"):
        if (Path(folder) / name).is_file():
            return Path(folder) / name
    return None


def expected_differences(path):
    """Runs that may differ, each with the changed rule that makes it differ."""
    expected = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        name, separator, reason = line.partition("\t")
        if not separator or not reason.strip():
            raise SystemExit(f"{path}:{number}: expected a run name, a tab and a reason")
        expected[name.strip()] = reason.strip()
    return expected


def compare_run(job):
    """One report line for one run, and whether it failed."""
    number, name, folders, ports, reason = job
    notes = []
    logs = []
    exits = ""
    for side, folder in zip(("reference", "candidate"), folders):
        status_path = Path(folder) / f"run{number:02d}.status"
        status = status_path.read_text().strip() if status_path.is_file() else "missing"
        logs.append(log_path(folder, number))
        if logs[-1] is None:
            notes.append(f"{side}: no log")
        elif status != "0" and not (side == "candidate" and reason):
            notes.append(f"{side}: simulator exit {status}")
        elif status != "0":
            exits = f"candidate's bench exit {status}, "

    difference = None
    if None in logs:
        verdict = "not compared"
    else:
        reference, candidate = (Trace(path, ports) for path in logs)
        matched, difference = first_difference(reference, candidate)
        if difference is None:
            verdict = f"{matched} events  same"
        else:
            time, port, left, right = difference
            verdict = (f"{matched} events  first difference at {time} ps on {port}: reference {left}, "
                       f"candidate {right} ({reference.count} and {candidate.count} events in all)")
        notes += [f"{side}: {problem}" for side, trace in (("reference", reference), ("candidate", candidate))
                  for problem in trace.problems]
    failed = bool(notes)
    if reason and difference is None and None not in logs:
        notes.append("listed as differing, but the same")
        failed = True
    elif reason and difference is not None:
        verdict += f"  differs as listed: {exits}{reason}"
    elif difference is not None:
        failed = True
    if notes:
        verdict += "  FAIL: " + ", ".join(notes)
    return f"{name}  {verdict}", failed


def compare(arguments):
    runs = listed_runs(arguments.runs)
    expected = expected_differences(arguments.expected)
    design_top = json.loads(Path(arguments.design).read_text())["top"]
    reference_ports = top_ports(arguments.reference_top, design_top)
    candidate_ports = top_ports(arguments.candidate_top, design_top)
    folders = (arguments.reference, arguments.candidate)
    lines = []
    failed = False

    main_runs = sum(1 for _, _, bench in runs if bench == "main")
    probe_runs = len(runs) - main_runs
    if not main_runs or not probe_runs:
        lines.append(f"runs: FAIL: {main_runs} runs of the main bench and {probe_runs} probe runs listed")
        failed = True

    if not reference_ports or reference_ports != candidate_ports:
        lines.append(f"ports of {design_top}: FAIL: {len(reference_ports)} in the reference and "
                     f"{len(candidate_ports)} in the candidate, not the same names in the same order")
        failed = True

    for side, folder in zip(("reference", "candidate"), folders):
        logs = sorted(Path(folder).glob("run*.log*"))
        if len(logs) != len(runs):
            lines.append(f"{side}: FAIL: {len(logs)} runs in {folder}, {arguments.runs} lists {len(runs)}")
            failed = True

    unknown = sorted(set(expected) - {name for _, name, _ in runs})
    if unknown:
        lines.append(f"expected differences: FAIL: no such run: {', '.join(unknown)}")
        failed = True

    jobs = [(number, name, folders, reference_ports, expected.get(name, "")) for number, name, _ in runs]
    with multiprocessing.Pool(arguments.jobs) as pool:
        for line, run_failed in pool.map(compare_run, jobs, chunksize=1):
            lines.append(line)
            failed = failed or run_failed

    summary = "FAIL" if failed else "PASS"
    lines.append(f"trace compare: {summary}: {len(runs)} runs, {main_runs} of the main bench and {probe_runs} with probes")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    runs_command = commands.add_parser("runs", help="one line per run: number, name, bench, plusargs")
    runs_command.add_argument("design")
    runs_command.add_argument("--probes", nargs="*", default=[], help="tests run with the probes bound")
    compare_command = commands.add_parser("compare", help="compare the traces of two folders of runs")
    compare_command.add_argument("--design", required=True)
    compare_command.add_argument("--runs", required=True)
    compare_command.add_argument("--reference", required=True)
    compare_command.add_argument("--candidate", required=True)
    compare_command.add_argument("--reference-top", required=True)
    compare_command.add_argument("--candidate-top", required=True)
    compare_command.add_argument("--jobs", type=int, default=1)
    compare_command.add_argument("--expected", required=True)
    arguments = parser.parse_args()

    if arguments.command == "runs":
        for number, (name, bench, plusargs) in enumerate(bench_runs(arguments.design, arguments.probes), 1):
            print(f"{number:02d}\t{name}\t{bench}\t{plusargs}")
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
