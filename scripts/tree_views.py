#!/usr/bin/env python3
import argparse
import re
import sys

TABLE = re.compile(r'(timing_type : (min|max)_clock_tree_path;\s+cell_rise\(\w+\) \{\s+values\(")([^"]+)'
                   r'("\);\s+\}\s+cell_fall\(\w+\) \{\s+values\(")([^"]+)')


def numbers(text):
    return [float(value) for value in text.split(",")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("out")
    arguments = parser.parse_args()
    with open(arguments.view) as stream:
        text = stream.read()

    tables = {}
    for match in TABLE.finditer(text):
        kind = match.group(2)
        if kind in tables:
            print(f"tree views: {arguments.view} has more than one {kind}_clock_tree_path", file=sys.stderr)
            return 1
        tables[kind] = (numbers(match.group(3)), numbers(match.group(5)))
    if set(tables) != {"min", "max"}:
        print(f"tree views: {arguments.view} lacks a min or max clock tree path", file=sys.stderr)
        return 1

    # Both tables become their mean, index by index.
    middle = []
    for edge in range(2):
        low, high = tables["min"][edge], tables["max"][edge]
        if len(low) != len(high):
            print(f"tree views: {arguments.view} has tables of different sizes", file=sys.stderr)
            return 1
        middle.append(",".join(f"{(a + b) / 2:.2f}" for a, b in zip(low, high)))

    def replace(match):
        return match.group(1) + middle[0] + match.group(4) + middle[1]

    with open(arguments.out, "w") as stream:
        stream.write(TABLE.sub(replace, text))
    print(f"tree views: {arguments.out}, clock tree path {tables['min'][0][0]:.1f} to {tables['max'][0][0]:.1f} "
          f"ps taken as {middle[0].split(',')[0]} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
