#!/usr/bin/env python3
"""Instances of finished layouts by kind, from their DEF."""
import argparse
import re
import sys

KINDS = ["logic", "clock tree", "hold buffers", "port buffers", "repair buffers", "spares", "taps", "fill", "macros", "partitions"]
REPAIR_NAMES = re.compile(r"(rebuffer|split|wire|max_cap|max_length|input|output|place|load_slew|buffer)\d")


def kind_of(name, master, partitions):
    if master in partitions:
        return "partitions"
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("fakeram", "fakeregfile", "droop_temp_sensor")):
        return "macros"
    if name.startswith("spare_"):
        return "spares"
    if name.startswith(("clkbuf_", "clkload", "cts_", "delaybuf_", "clock_macro_buffer")):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("port_input", "port_output")):
        return "port buffers"
    if REPAIR_NAMES.match(name):
        return "repair buffers"
    return "logic"


def count(path, partitions):
    counts = dict.fromkeys(KINDS, 0)
    inside = False
    seen = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                counts[kind_of(fields[1].replace("\\", ""), fields[2], partitions)] += 1
                seen += 1
    if not inside or seen != declared:
        sys.exit(f"cell counts: {path} declares {declared if inside else 'no'} components, {seen} read")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=DEF")
    parser.add_argument("--copies", action="append", default=[], help="NAME=COUNT placed in the top")
    arguments = parser.parse_args()

    levels = dict(item.split("=", 1) for item in arguments.level)
    copies = {name: int(count) for name, count in (item.split("=", 1) for item in arguments.copies)}
    table = {name: count(path, set(levels)) for name, path in levels.items()}

    unit = dict.fromkeys(KINDS, 0)
    for name, counts in table.items():
        for kind in KINDS:
            if kind != "partitions":
                unit[kind] += counts[kind] * copies.get(name, 1)
    table["unit"] = unit

    # Placed means every standard cell but fill and taps, which the sign-off
    # counts too.
    placed_kinds = ["logic", "clock tree", "hold buffers", "port buffers", "repair buffers", "spares"]
    header = ["level"] + KINDS[:-1] + ["placed", "with taps"]
    rows = [header]
    for name, counts in table.items():
        placed = sum(counts[kind] for kind in placed_kinds)
        rows.append([name] + [f"{counts[kind]:,}" for kind in KINDS[:-1]] + [f"{placed:,}", f"{placed + counts['taps']:,}"])
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
