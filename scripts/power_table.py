#!/usr/bin/env python3
import argparse
import json
import sys

KINDS = [("clock_power_mw", "Clock tree"), ("sequential_power_mw", "Registers"),
         ("combinational_power_mw", "Logic"), ("macro_power_mw", "Memories"),
         ("leakage_power_mw", "Leakage")]
LANES = 4
SENSOR_MW = 0.3


def figures(report):
    try:
        with open(report) as stream:
            measured = json.load(stream)["figures"]
        return {key: float(measured[key]) for key, _ in KINDS + [("power_mw", "")]}
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"power table: no power figures in {report} ({error})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", action="append", required=True, help="NAME=SUFFIX, e.g. compact=_compact")
    parser.add_argument("--reports", default="build/signoff/{config}/report.json")
    arguments = parser.parse_args()

    # The top's memories are the partitions and the sensor, which have rows of
    # their own, so the top's row keeps only its own cells. Leakage is part of
    # each kind and is shown apart as well.
    rows = []
    for item in arguments.variant:
        name, suffix = item.split("=")
        levels = {level: figures(arguments.reports.format(config=level + suffix))
                  for level in ("rdl_lane", "rdl_sequencer", "rdl_unit")}
        lane, sequencer, top = levels["rdl_lane"], levels["rdl_sequencer"], levels["rdl_unit"]
        top_own = {key: top[key] for key, _ in KINDS + [("power_mw", "")]}
        top_own["power_mw"] -= top["macro_power_mw"]
        top_own["macro_power_mw"] = 0.0
        lanes = {key: LANES * value for key, value in lane.items()}
        partitions = LANES * lane["power_mw"] + sequencer["power_mw"] + SENSOR_MW
        if abs(partitions - top["macro_power_mw"]) > 0.02 * top["macro_power_mw"]:
            sys.exit(f"power table: {name}: the top counts {top['macro_power_mw']:.1f} mW in its blocks, "
                     f"the partitions' runs {partitions:.1f} mW")
        rows.append((name, "Lanes, 4", lanes))
        rows.append((name, "Sequencer", sequencer))
        rows.append((name, "Top's own cells", top_own))
        rows.append((name, "Unit", {"power_mw": top["power_mw"]}))

    header = ["Variant", "Part"] + [label for _, label in KINDS] + ["Total"]
    lines = [[name, part] + [f"{values[key]:.1f}" if key in values else "" for key, _ in KINDS]
             + [f"{values['power_mw']:.1f}"] for name, part, values in rows]
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for line in lines:
        print(" ".join(text.ljust(width) for text, width in zip(line, widths)))
    print(rule)


if __name__ == "__main__":
    main()
