#!/usr/bin/env python3
"""Power of a level's cells by kind, from the sign-off power run's instance table."""

import argparse
import csv
import re
import sys

KINDS = [
    ("hold buffers", re.compile(r"^hold\d")),
    ("clock cells", re.compile(r"^(clkbuf_|clkload|sram_clock_buffer_|clk_trunk_|feed_|clk_pad)|_tap\d+$")),
]


def kind_of(instance, cell):
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "taps and fill"
    if cell.startswith(("cce_", "fakeram")):
        return "macros and partitions"
    for name, pattern in KINDS:
        if pattern.search(instance):
            return name
    if cell.startswith("ICG"):
        return "clock cells"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="LEVEL=instances.tsv")
    arguments = parser.parse_args()
    order = ["logic", "hold buffers", "clock cells", "macros and partitions", "taps and fill"]
    print(f"{'level':<12} " + " ".join(f"{name:>22}" for name in order) + f" {'total':>10}")
    for entry in arguments.tables:
        level, path = entry.split("=", 1)
        sums = {name: 0.0 for name in order}
        rows = 0
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames is None or "total_w" not in reader.fieldnames:
                print(f"power classes FAIL: {path} has no total_w column", file=sys.stderr)
                return 1
            for row in reader:
                try:
                    power = float(row["total_w"])
                except ValueError:
                    print(f"power classes FAIL: {path}: unreadable power {row['total_w']!r}", file=sys.stderr)
                    return 1
                sums[kind_of(row["instance"], row["cell"])] += power
                rows += 1
        if rows == 0:
            print(f"power classes FAIL: {path} lists no instance", file=sys.stderr)
            return 1
        total = sum(sums.values())
        print(f"{level:<12} " + " ".join(f"{sums[name] * 1e3:>19.2f} mW" for name in order) + f" {total * 1e3:>7.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
