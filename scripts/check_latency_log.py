#!/usr/bin/env python3
"""Forward latency from the log of the testbench's latency run, held to the specification's limit."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

FIGURE = "forward_latency_cycles"
GOAL = "bench_" + FIGURE
TIMED_OUT = 124
SHOWN = 10


class Unusable(Exception):
    pass


def read_limit(path):
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unusable(f"limits {path}: {error}")
    for goal in limits.get("goal", []):
        if goal.get("figure") == GOAL and "max" in goal:
            return int(goal["max"])
    raise Unusable(f"limits {path} give no max for {GOAL}")


def check(log_path, status, limit):
    """Failures found in the log, and the figure if the bench printed one."""
    failures = []
    try:
        lines = Path(log_path).read_text(errors="replace").splitlines()
    except OSError as error:
        return [f"no simulation log: {error}"], None

    if status == TIMED_OUT:
        failures.append("the simulation timed out")
    elif status != 0:
        errors = [line for line in lines if re.search(r"\berror\b", line, re.IGNORECASE)]
        failures.append(f"the simulator ended with {status}")
        failures.extend("  " + line for line in errors[:SHOWN])

    bench_failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if bench_failures:
        failures.append("the bench failed")
        failures.extend("  " + line for line in bench_failures[:SHOWN])
    elif "BENCH PASS" not in (line.strip() for line in lines):
        failures.append("the bench did not finish with BENCH PASS")

    figures = [int(match.group(1)) for line in lines
               if (match := re.match(rf"^FIGURE {FIGURE} (-?\d+)\s*$", line))]
    figure = max(figures) if figures else None
    if figure is None:
        failures.append(f"the bench printed no FIGURE {FIGURE}")
    elif figure < 0:
        failures.append(f"no forward was measured (FIGURE {FIGURE} {figure})")
    elif figure > limit:
        failures.append(f"forward latency {figure} cycles, over the specification's limit of {limit}")
    return failures, figure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the latency run")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--limits", required=True, help="limits file with the forward latency goal")
    parser.add_argument("--what", default="the final netlists", help="what was simulated, for the figure line")
    args = parser.parse_args()

    try:
        limit = read_limit(args.limits)
    except Unusable as error:
        print(f"ERROR {error}")
        return 2

    failures, figure = check(args.log, args.status, limit)
    if figure is not None:
        print(f"forward latency on {args.what}: {figure} cycles (limit {limit})")
    for line in failures:
        print(line if line.startswith("  ") else f"FAIL {line}")
    if failures:
        return 1
    print(f"PASS forward latency {figure} cycles, limit {limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
