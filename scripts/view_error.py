#!/usr/bin/env python3
import argparse
import math
import sys

# An input's setup and hold slack move with its setup and hold time, an
# output's with its late and early clock to output.
CHECKS = {("input", "setup"): "setup", ("input", "hold"): "hold",
          ("output", "setup"): "clock to output, late", ("output", "hold"): "clock to output, early"}
LISTED = 10


# PORT SLACK
def read_ports(path):
    ports = {}
    header = None
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "#":
                    header = words[1:]
                    continue
                try:
                    instance, port, direction, setup, hold = words
                    if direction not in ("input", "output"):
                        raise ValueError
                    ports[(instance, port)] = (direction, float(setup), float(hold))
                except ValueError:
                    raise ValueError("%s:%d: unreadable line: %s" % (path, number, line.strip()))
    except OSError as error:
        raise ValueError("%s: %s" % (path, error.strerror))
    if header is None or len(header) != 3:
        raise ValueError("%s: no header line" % path)
    if not ports:
        raise ValueError("%s: no ports" % path)
    return ports, header


# COMPARISON
# Error is view slack less flat slack, so a view above zero is optimistic.
# Each failure carries how far it lies outside the tolerance.
def compare(flat_path, view_path, tolerance):
    flat, flat_header = read_ports(flat_path)
    view, view_header = read_ports(view_path)
    if flat_header[1:] != view_header[1:]:
        raise ValueError("%s and %s are not of one mode and corner" % (flat_path, view_path))
    mode, corner = flat_header[1:]
    if set(flat) != set(view):
        first = sorted(set(flat) ^ set(view))[0]
        return [(math.inf, "%s %s: ports differ, first %s" % (mode, corner, "/".join(first)))]

    failures = []
    worst = {}
    for key in sorted(flat):
        direction, *flat_slacks = flat[key]
        view_slacks = view[key][1:]
        for side, flat_slack, view_slack in zip(("setup", "hold"), flat_slacks, view_slacks):
            check = CHECKS[(direction, side)]
            name = "%s %s %s %s" % (mode, corner, "/".join(key), check)
            if math.isinf(flat_slack) and math.isinf(view_slack):
                continue
            if math.isinf(view_slack):
                failures.append((math.inf, name + ": timed flat, not by the view"))
                continue
            if math.isinf(flat_slack):
                failures.append((math.inf, name + ": timed by the view, not flat"))
                continue
            error = view_slack - flat_slack
            entry = worst.setdefault(check, [0, (math.inf, ""), (-math.inf, "")])
            entry[0] += 1
            entry[1] = min(entry[1], (error, "/".join(key)))
            entry[2] = max(entry[2], (error, "/".join(key)))
            if error > 0.005:
                failures.append((error, name + ": %.2f ps optimistic" % error))
            elif error < -tolerance:
                failures.append((-error - tolerance, name + ": %.2f ps pessimistic" % -error))

    if not worst:
        failures.append((math.inf, "%s %s: no port is timed" % (mode, corner)))
    for check in CHECKS.values():
        if check in worst:
            count, low, high = worst[check]
            print("%-6s %-3s %-22s %5d ports, error %+6.2f ps (%s) to %+6.2f ps (%s)"
                  % (mode, corner, check, count, low[0], low[1], high[0], high[1]))
    return failures


# VERDICT
def main():
    parser = argparse.ArgumentParser(description="Judges port slack on timing views against flat timing.")
    parser.add_argument("--name", required=True, help="the check's name in its verdict")
    parser.add_argument("--tolerance", type=float, required=True, help="pessimism allowed, ps")
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("FLAT", "VIEW"))
    arguments = parser.parse_args()

    failures = []
    for flat_path, view_path in arguments.pair:
        try:
            failures += compare(flat_path, view_path, arguments.tolerance)
        except ValueError as error:
            failures.append((math.inf, str(error)))
    failures.sort(key=lambda failure: -failure[0])
    for _, text in failures[:LISTED]:
        print("  " + text)
    if len(failures) > LISTED:
        print("  and %d more outside the tolerance" % (len(failures) - LISTED))
    print("%s %s: error = view slack less flat slack, at most 0 and at least -%g ps"
          % (arguments.name, "FAIL" if failures else "PASS", arguments.tolerance))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
