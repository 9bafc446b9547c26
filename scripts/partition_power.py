#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", action="append", required=True, help="INSTANCE=LEVEL")
    parser.add_argument("--report", default="build/signoff/{level}/report.json")
    arguments = parser.parse_args()

    # The sign-off's power of a partition already holds its memories at the
    # specification's figures on top of their workload power, so it is taken
    # whole.
    figures = []
    for item in arguments.partition:
        instance, level = item.split("=")
        report = arguments.report.format(level=level)
        try:
            with open(report) as stream:
                measured = json.load(stream)["figures"]
            total = measured["power_mw"]
            macros = measured["macro_power_mw"]
        except (OSError, KeyError, ValueError) as error:
            sys.exit(f"partition power: {level} has no power figures in {report} ({error})")
        print(f"partition power: {instance} ({level}) {total:.2f} mW from its sign-off run, memories "
              f"{macros:.2f} mW of it", file=sys.stderr)
        figures.append(f"{instance} {total:.3f}")
    print(" ".join(figures))


if __name__ == "__main__":
    main()
