#!/usr/bin/env python3
import argparse
import json
import re
import sys

# The specification's figures for each memory, in mW.
MEMORY_POWER_MW = {"fakeram_256x128": 3.5, "fakeregfile_64x64": 1.2}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", action="append", required=True, help="INSTANCE=LEVEL")
    parser.add_argument("--report", default="build/signoff/{level}/report.json")
    parser.add_argument("--netlist", default="build/{level}/layout/final.v")
    arguments = parser.parse_args()

    figures = []
    for item in arguments.partition:
        instance, level = item.split("=")
        report = arguments.report.format(level=level)
        try:
            with open(report) as stream:
                measured = json.load(stream)["figures"]
            cells_mw = measured["power_mw"] - measured["macro_power_mw"]
        except (OSError, KeyError, ValueError) as error:
            sys.exit(f"partition power: {level} has no power figures in {report} ({error})")

        with open(arguments.netlist.format(level=level)) as stream:
            netlist = stream.read()
        memories_mw = 0.0
        for memory, milliwatts in MEMORY_POWER_MW.items():
            memories_mw += milliwatts * len(re.findall(rf"^\s*{memory}\s", netlist, flags=re.M))
        total = cells_mw + memories_mw
        print(f"partition power: {instance} ({level}) {total:.2f} mW, cells {cells_mw:.2f} mW from its sign-off "
              f"run, memories {memories_mw:.1f} mW", file=sys.stderr)
        figures.append(f"{instance} {total:.3f}")
    print(" ".join(figures))


if __name__ == "__main__":
    main()
