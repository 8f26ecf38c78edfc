#!/usr/bin/env python3
"""Copy a final netlist for simulation, without its tap, fill and decap cells."""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s")


class Unusable(Exception):
    pass


def filter_netlist(source, module):
    path = Path(source)
    if not path.is_file() or path.stat().st_size == 0:
        raise Unusable(f"{source} is missing or empty")
    lines = path.read_text().splitlines(keepends=True)

    # A netlist that is still being written stops short of its last endmodule.
    last = next((line.strip() for line in reversed(lines) if line.strip()), "")
    if last != "endmodule":
        raise Unusable(f"{source} is incomplete, its last line is not endmodule")
    if not any(re.match(rf"^\s*module\s+{re.escape(module)}\b", line) for line in lines):
        raise Unusable(f"{source} does not define module {module}")

    kept = []
    dropped = 0
    inside = False
    for line in lines:
        if not inside and PHYSICAL.match(line):
            dropped += 1
            inside = True
        if inside:
            inside = not line.rstrip().endswith(";")
            continue
        kept.append(line)
    if inside:
        raise Unusable(f"{source}: a tap, fill or decap cell has no closing semicolon")
    return kept, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="netlist as the flow wrote it")
    parser.add_argument("copy", help="filtered copy to write")
    parser.add_argument("--module", required=True, help="module that the netlist must define")
    args = parser.parse_args()

    try:
        kept, dropped = filter_netlist(args.source, args.module)
    except (Unusable, OSError, UnicodeDecodeError) as error:
        print(f"ERROR {error}")
        return 2
    Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(args.copy).write_text("".join(kept))
    print(f"{args.module}: {args.source}, {dropped} tap, fill and decap cells left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
