#!/usr/bin/env python3
"""Hold the clock pin slew of routed levels to the specification's limit at the typical corner."""

import argparse
import re
import sys
from pathlib import Path

# Sign-off limits the clock pin slew at the typical corner. The slow and fast figures are
# reported beside it.
LIMIT_PS = 60.0
LINE = re.compile(r"^clock pin slew ([0-9.]+) at (\S+), worst of ([0-9]+) clock pins$")


def read_slew(path):
    found = [LINE.match(line.strip()) for line in path.read_text().splitlines()]
    found = [match for match in found if match]
    if len(found) != 1:
        raise ValueError(f"{path}: expected one clock pin slew line, found {len(found)}")
    slew, pin, pins = found[0].groups()
    if int(pins) == 0:
        raise ValueError(f"{path}: no clock pins were measured")
    return float(slew), pin, int(pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="typical-corner stage reports (6_final_timing_typical.rpt)")
    args = parser.parse_args()

    failed = 0
    for typical in map(Path, args.reports):
        try:
            slew, pin, pins = read_slew(typical)
            others = []
            for corner in ("slow", "fast"):
                other = typical.with_name(typical.name.replace("_typical", f"_{corner}"))
                others.append(f"{corner} {read_slew(other)[0]:.1f} ps")
        except (OSError, ValueError) as error:
            print(f"FAIL {typical}: {error}")
            failed += 1
            continue
        good = slew <= LIMIT_PS
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {typical}: "
              f"{slew:.1f} ps at typical (limit {LIMIT_PS:.0f}) at {pin}, {pins} clock pins; {', '.join(others)}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
