#!/usr/bin/env python3
"""Writes a level's figures from its whole sign-off run into runs/signoff.csv,
which this script generates."""
import argparse
import csv
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--table", default="runs/signoff.csv")
args = parser.parse_args()

try:
    with open(args.report) as stream:
        report = json.load(stream)
except (OSError, ValueError) as error:
    sys.exit(f"record: cannot read {args.report}: {error}")
figures = report.get("figures")
if not figures:
    sys.exit(f"record: {args.report} holds no figures")
if report.get("not_run"):
    sys.exit(f"record: {args.report} comes from a run that left checks out")

# The table keeps the figures that it already holds for the level, and takes
# the run's whole set for a level that it does not know.
with open(args.table, newline="") as stream:
    rows = list(csv.DictReader(stream))
kept = [row["figure"] for row in rows if row["name"] == args.level] or sorted(figures)
missing = [name for name in kept if name not in figures]
if missing:
    sys.exit(f"record: the run gives no {', '.join(missing)}")
rows = [row for row in rows if row["name"] != args.level]
rows += [{"name": args.level, "figure": name,
          "value": f"{figures[name]:.6g}" if isinstance(figures[name], float) else str(figures[name])}
         for name in kept]
rows.sort(key=lambda row: (row["name"], row["figure"]))
with open(args.table, "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"record: {len(kept)} figures of {args.level} written to {args.table}")
