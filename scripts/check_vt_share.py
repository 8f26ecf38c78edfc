#!/usr/bin/env python3
"""Share of each threshold voltage among the logic cells of a placed DEF, held to the SLVT limit."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 0.25
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(\w+)$")
PHYSICAL = {"taps": re.compile(r"^TAPCELL"), "fill": re.compile(r"^(FILLER|DECAP)")}
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(\s+\+.*)?$")


class Unreadable(Exception):
    pass


def read_components(path):
    """Masters of every component, and the design's name."""
    design = None
    declared = None
    masters = []
    statement = []
    inside = False
    ended = False

    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        text = line.strip()
        if not inside:
            if text.startswith("DESIGN ") and design is None:
                design = text.split()[1].rstrip(";")
            header = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
            if header:
                if declared is not None:
                    raise Unreadable(f"line {number}: a second COMPONENTS section")
                declared = int(header.group(1))
                inside = True
            elif text.startswith("COMPONENTS"):
                raise Unreadable(f"line {number}: unparsed line: {text}")
            continue

        if text == "END COMPONENTS":
            if statement:
                raise Unreadable(f"line {number}: component without its closing semicolon")
            inside = False
            ended = True
            continue
        if not text:
            continue

        # A component can run over several lines, up to its semicolon.
        statement.append(text)
        if not text.endswith(";"):
            continue
        record = " ".join(statement)[:-1].strip()
        statement = []
        match = COMPONENT.match(record)
        if not match:
            raise Unreadable(f"line {number}: unparsed line: {record}")
        masters.append(match.group(2))

    if declared is None:
        raise Unreadable("missing COMPONENTS section")
    if not ended:
        raise Unreadable("COMPONENTS section has no END COMPONENTS")
    if len(masters) != declared:
        raise Unreadable(f"COMPONENTS declares {declared} components, {len(masters)} read")
    return design, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF of one level")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="highest SLVT share that passes")
    arguments = parser.parse_args()

    try:
        design, masters = read_components(arguments.def_file)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"ERROR {arguments.def_file}: {error}")
        return 2

    thresholds = Counter()
    set_aside = Counter()
    macros = Counter()
    for master in masters:
        kind = next((name for name, pattern in PHYSICAL.items() if pattern.match(master)), None)
        if kind:
            set_aside[kind] += 1
            continue
        cell = STANDARD_CELL.match(master)
        if cell:
            if cell.group(2) not in THRESHOLDS:
                print(f"ERROR {arguments.def_file}: unknown threshold in master {master}")
                return 2
            thresholds[THRESHOLDS[cell.group(2)]] += 1
        else:
            macros[master] += 1

    logic = sum(thresholds.values())
    print(f"{design or '?'}: {arguments.def_file}")
    if logic == 0:
        print("ERROR no logic cells found")
        return 2
    for name in THRESHOLDS.values():
        print(f"  {name:<5} {thresholds[name]:>8,}  {100.0 * thresholds[name] / logic:5.1f}%")
    print(f"  logic {logic:>8,}")
    macro_list = ", ".join(f"{name} {count}" for name, count in sorted(macros.items())) or "none"
    print(f"  left out: {set_aside['taps']:,} taps, {set_aside['fill']:,} fill and decap cells, "
          f"{sum(macros.values())} macros ({macro_list})")

    share = thresholds["SLVT"] / logic
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict} SLVT share {100.0 * share:.1f}% of {logic:,} cells, limit {100.0 * arguments.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
