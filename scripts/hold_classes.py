#!/usr/bin/env python3
"""Tables of hold buffer chains by class from the per-level CSV files of flow/common/hold_classes.tcl."""

import argparse
import csv
import statistics
import sys

COLUMNS = [
    "level", "chain", "head", "buffers", "length", "origin_kind", "origin", "class", "end_kind",
    "startpoint", "endpoint", "launch", "capture", "clock_difference", "hold_term", "uncertainty",
    "crpr", "eco_margin", "arrival", "required", "slack", "chain_cells", "chain_wires",
    "other_holds", "on_path", "own_delay", "need", "status",
]
SPLIT = ["clock_difference", "hold_term", "uncertainty", "crpr", "eco_margin", "own_delay"]
BINS = [("1", 1, 1), ("2", 2, 2), ("3", 3, 3), ("4-5", 4, 5), ("6+", 6, None)]


def read_rows(path, problems):
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            rows = list(reader)
    except OSError as error:
        problems.append(f"{path}: {error}")
        return []
    if header != COLUMNS:
        problems.append(f"{path}: unexpected header {header}")
        return []
    if not rows:
        problems.append(f"{path}: no chains")
    parsed = []
    for number, fields in enumerate(rows, start=2):
        if len(fields) != len(COLUMNS):
            problems.append(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
            continue
        row = dict(zip(COLUMNS, fields))
        if row["status"] not in ("ok", "untimed"):
            problems.append(f"{path}:{number}: chain {row['head']} {row['status']}")
            continue
        try:
            row["buffers"] = int(row["buffers"])
            row["length"] = int(row["length"])
            if row["status"] == "ok":
                for key in SPLIT + ["need", "chain_cells", "chain_wires", "other_holds", "slack"]:
                    row[key] = float(row[key])
        except ValueError as error:
            problems.append(f"{path}:{number}: {error}")
            continue
        parsed.append(row)
    return parsed


def summarize(rows, key):
    groups = {}
    for row in rows:
        groups.setdefault((row["level"],) + tuple(row[name] for name in key), []).append(row)
    lines = []
    for group, members in groups.items():
        timed = [row for row in members if row["status"] == "ok"]
        line = {
            "group": group,
            "chains": len(members),
            "buffers": sum(row["buffers"] for row in members),
            "untimed": len(members) - len(timed),
            "histogram": [sum(1 for row in members if low <= row["length"] <= (high or row["length"]))
                          for _, low, high in BINS],
        }
        if timed:
            needs = [row["need"] for row in timed]
            line["need"] = (statistics.mean(needs), statistics.median(needs), max(needs))
            line["split"] = [statistics.mean(row[name] for row in timed) for name in SPLIT]
            line["chain_sum"] = sum(row["chain_cells"] for row in timed)
            line["other_holds"] = statistics.mean(row["other_holds"] for row in timed)
            line["not_needed"] = sum(1 for value in needs if value <= 0)
        lines.append(line)
    return sorted(lines, key=lambda line: (line["group"][0], -line["buffers"]))


def simple_table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for cells in body:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def number(value):
    return f"{value:.1f}"


def class_table(lines, brief=False):
    header = ["level", "class", "chains", "buffers"] + [name for name, _, _ in BINS] + [
        "need mean", "median", "max", "a", "b", "c", "crpr", "d", "e", "chain sum", "need <= 0"]
    body = []
    for line in lines:
        cells = list(line["group"]) + [line["chains"], line["buffers"]] + line["histogram"]
        if "need" in line:
            cells += [number(value) for value in line["need"]]
            cells += [number(value) for value in line["split"]]
            cells += [f"{line['chain_sum']:.0f}", line["not_needed"]]
        else:
            cells += ["untimed"] + [""] * 10
        body.append(cells)
    if brief:
        dropped = {header.index(name) for name in ("median", "max", "chain sum")}
        header = [cell for index, cell in enumerate(header) if index not in dropped]
        body = [[cell for index, cell in enumerate(cells) if index not in dropped] for cells in body]
    return simple_table(header, body)


def end_table(lines):
    header = ["level", "class", "capture", "chains", "buffers", "need mean", "e mean", "other chains mean"]
    body = []
    for line in lines:
        level, name, end = line["group"]
        cells = [level, name, end.replace("_", " "), line["chains"], line["buffers"]]
        if "need" in line:
            cells += [number(line["need"][0]), number(line["split"][-1]), number(line["other_holds"])]
        else:
            cells += ["untimed", "", ""]
        body.append(cells)
    return simple_table(header, body)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="CSV files, one a level")
    parser.add_argument("--rst", help="write the tables as reStructuredText here")
    parser.add_argument("--brief", help="write the class table without median, maximum and chain sum here")
    arguments = parser.parse_args()

    problems = []
    rows = []
    for path in arguments.reports:
        rows += read_rows(path, problems)

    by_class = summarize(rows, ["class"])
    by_end = summarize(rows, ["class", "end_kind"])
    classes = class_table(by_class)
    ends = end_table(by_end)
    print(classes)
    print()
    print(ends)
    untimed = [row for row in rows if row["status"] == "untimed"]
    for row in untimed:
        print(f"no hold path: {row['level']} chain {row['head']} from {row['origin']}")

    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write(classes + "\n\n" + ends + "\n")
    if arguments.brief:
        with open(arguments.brief, "w") as handle:
            handle.write(class_table(by_class, brief=True) + "\n")

    if problems:
        for problem in problems:
            print(f"hold classes FAIL: {problem}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
