#!/usr/bin/env python3
# ============================================================================
# bist_gate_report.py
# Tables and verdict of the chip self-test runs
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

MEMORIES = [f"bank {k}" for k in range(8)] + ["free map", "hit list"]

CYCLES = re.compile(r"^case (\S+): (\d+) cycles from rst_n release, BIST_CYCLES (\d+)$")
ROW = re.compile(r"^\s+(\d+)\s+(bank \d|free map|hit list)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)"
                 r"\s+([0-9a-fA-FxXzZ]{4})\s+([0-9a-fA-FxXzZ]{4})\s+(pass|FAIL)$")
VERDICT = re.compile(r"gate_bist_tb: (PASS|FAIL), case ([^\s,]+)")


# ----------------------------------------------------------------------------
# Reading one run
# ----------------------------------------------------------------------------

class Run:
    def __init__(self, folder, name):
        self.name = name
        self.status = None
        self.seconds = None
        self.cycles = None
        self.counted = None
        self.verdict = None
        self.rows = {}
        self.errors = []
        self.problems = []

        status_path = folder / f"{name}.status"
        log_path = folder / f"{name}.log"
        if not status_path.is_file() or not log_path.is_file():
            self.problems.append("did not run (no log or status)")
            return

        for line in status_path.read_text().splitlines():
            key, _, value = line.partition(" ")
            if key == "status":
                self.status = int(value)
            elif key == "milliseconds":
                self.seconds = int(value) / 1000.0

        for line in log_path.read_text(errors="replace").splitlines():
            if line.startswith("ERROR"):
                self.errors.append(line)
            match = CYCLES.match(line)
            if match and match.group(1) == name:
                self.cycles = int(match.group(2))
                self.counted = int(match.group(3))
            match = ROW.match(line)
            if match:
                self.rows[int(match.group(1))] = {
                    "class": match.group(3),
                    "fault": match.group(4),
                    "expected": match.group(7).lower(),
                    "read": match.group(8).lower(),
                    "verdict": match.group(9),
                }
            match = VERDICT.search(line)
            if match and match.group(2) == name:
                self.verdict = match.group(1)

        if self.status is None:
            self.problems.append("no exit status")
        if self.verdict is None:
            self.problems.append("no verdict line")
        if self.cycles is None:
            self.problems.append("no cycle count")
        if sorted(self.rows) != list(range(len(MEMORIES))):
            self.problems.append(f"{len(self.rows)} of {len(MEMORIES)} memory rows")

    def passed(self):
        return (not self.problems and self.status == 0 and self.verdict == "PASS"
                and not self.errors
                and all(row["verdict"] == "pass" for row in self.rows.values()))


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def cell(row):
    if row is None:
        return "?"
    mark = "" if row["verdict"] == "pass" else " *"
    if row["class"] == "-":
        return ("pass" if row["read"] == "8000" else row["read"]) + mark
    if row["read"][0] in "0123456789abcdef" and int(row["read"], 16) & 0xC000 == 0xC000:
        return f"{row['class']} {int(row['read'], 16) & 0xFF}{mark}"
    return f"{row['class']} {row['read']}{mark}"


def print_runs(runs):
    print(f"{'run':<17}{'seconds':>8}{'cycles':>8}{'BIST_CYCLES':>13}  verdict")
    for run in runs:
        seconds = f"{run.seconds:.1f}" if run.seconds is not None else "-"
        cycles = str(run.cycles) if run.cycles is not None else "-"
        counted = str(run.counted) if run.counted is not None else "-"
        verdict = "pass" if run.passed() else "FAIL"
        print(f"{run.name:<17}{seconds:>8}{cycles:>8}{counted:>13}  {verdict}")


def print_memories(runs):
    width = max(12, max(len(run.name) for run in runs) + 2)
    print("".join([f"{'memory':<10}"] + [f"{run.name:<{width}}" for run in runs]).rstrip())
    for index, memory in enumerate(MEMORIES):
        cells = [f"{cell(run.rows.get(index)):<{width}}" for run in runs]
        print("".join([f"{memory:<10}"] + cells).rstrip())


# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

def report(folder, names):
    runs = [Run(folder, name) for name in names]

    print("Runs")
    print()
    print_runs(runs)
    print()
    print("Fault class and first failing address read from BIST_RESULT_k")
    print("(pass: no fault and none reported, *: differs from the expectation)")
    print()
    print_memories(runs)

    failed = [run for run in runs if not run.passed()]
    for run in failed:
        print()
        print(f"{run.name}: exit status {run.status}, verdict {run.verdict}")
        for problem in run.problems:
            print(f"  {problem}")
        for error in run.errors[:8]:
            print(f"  {error}")

    total = sum(run.seconds or 0.0 for run in runs)
    print()
    print(f"{len(runs)} runs in {total:.0f} s")
    verdict = "FAIL" if failed else "PASS"
    print(f"bist-faults: {verdict} ({len(runs) - len(failed)} passed, {len(failed)} failed)")
    return 1 if failed else 0


def expect_failure(folder, name, memory):
    run = Run(folder, name)
    target = f"BIST_RESULT_{memory} "
    reasons = []

    if run.problems:
        reasons.extend(run.problems)
    if run.status == 0:
        reasons.append("the run exited with status 0")
    if run.verdict != "FAIL":
        reasons.append(f"verdict {run.verdict}, expected FAIL")
    if not run.errors:
        reasons.append("no error reported")
    for error in run.errors:
        if target not in error:
            reasons.append(f"error outside BIST_RESULT_{memory}: {error}")
    for index, row in run.rows.items():
        want = "FAIL" if index == memory else "pass"
        if row["verdict"] != want:
            reasons.append(f"{MEMORIES[index]} row {row['verdict']}, expected {want}")

    print_runs([run])
    print()
    for error in run.errors[:8]:
        print(error)
    for reason in reasons:
        print(f"  {reason}")
    if reasons:
        print(f"bist-faults-bad: FAIL, the wrong expectation for {MEMORIES[memory]} was not caught alone")
        return 1
    print(f"bist-faults-bad: PASS, the wrong expectation for {MEMORIES[memory]} failed the run")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Tables and verdict of the chip self-test runs")
    parser.add_argument("folder", type=Path)
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--expect-failure", type=int, metavar="MEMORY")
    args = parser.parse_args()

    if args.expect_failure is not None:
        if len(args.cases) != 1 or not 0 <= args.expect_failure < len(MEMORIES):
            parser.error("--expect-failure takes one case and a memory from 0 to 9")
        return expect_failure(args.folder, args.cases[0], args.expect_failure)
    return report(args.folder, args.cases)


if __name__ == "__main__":
    sys.exit(main())
