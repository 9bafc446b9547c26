#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

MARK = "/* margin %g ps on every arc */"

# Setup and hold tables grow by the margin. Clock to output grows on the late
# arcs and shrinks on the early ones, which the writer marks with an sdf_cond.
CHECKS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling",
          "recovery_rising", "recovery_falling", "removal_rising", "removal_falling"}
DELAYS = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
UNTOUCHED = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
CHECK_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
PIN = re.compile(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')


# LIBERTY GROUPS
def timing_groups(text):
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    yield match.start(), position + 1
                    break
        else:
            sys.exit("view margin: a timing group at offset %d is not closed" % match.start())


def shift_tables(body, tables, offset):
    def shift(match):
        values = NUMBER.sub(lambda number: "%.2f" % (float(number.group(0)) + offset), match.group(2))
        return match.group(1) + values + match.group(3)

    pattern = r"(\b(?:%s)\s*\([^)]*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)" % "|".join(tables)
    return re.subn(pattern, shift, body, flags=re.S)


def port_margins(values):
    margins = {}
    for value in values:
        port, _, margin = value.rpartition("=")
        try:
            margins[port] = float(margin)
        except ValueError:
            sys.exit("view margin: %s is not PORT=PS" % value)
        if not port or margins[port] < 0:
            sys.exit("view margin: %s is not PORT=PS" % value)
    return margins


# MARGIN
def main():
    parser = argparse.ArgumentParser(description="Adds a margin toward pessimism to every arc of a timing view.")
    parser.add_argument("--margin", type=float, required=True, help="ps")
    parser.add_argument("--late-port", action="append", default=[], metavar="PORT=PS",
                        help="more margin on the late clock to output of one output port")
    parser.add_argument("library")
    arguments = parser.parse_args()
    late_ports = port_margins(arguments.late_port)

    with open(arguments.library) as stream:
        text = stream.read()
    if "/* margin " in text:
        sys.exit("view margin: %s has a margin already" % arguments.library)
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        sys.exit("view margin: %s is not in ps" % arguments.library)

    pins = [(match.start(), match.group(1)) for match in PIN.finditer(text)]
    pin_starts = [start for start, _ in pins]
    pieces = []
    last = 0
    counts = {"check": 0, "late": 0, "early": 0}
    widened = set()
    for start, end in timing_groups(text):
        body = text[start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        if not kind:
            sys.exit("view margin: a timing group at offset %d has no timing_type" % start)
        kind = kind.group(1)
        found = 1
        if kind in CHECKS:
            body, found = shift_tables(body, CHECK_TABLES, arguments.margin)
            counts["check"] += found
        elif kind in DELAYS:
            side = "early" if re.search(r"\bsdf_cond\s*:", body) else "late"
            offset = -arguments.margin if side == "early" else arguments.margin
            index = bisect.bisect(pin_starts, start) - 1
            pin = pins[index][1] if index >= 0 else None
            if side == "late" and pin in late_ports:
                offset += late_ports[pin]
                widened.add(pin)
            body, found = shift_tables(body, DELAY_TABLES, offset)
            counts[side] += found
        elif kind not in UNTOUCHED:
            sys.exit("view margin: timing_type %s at offset %d is not known here" % (kind, start))
        if not found:
            sys.exit("view margin: the %s group at offset %d has no table" % (kind, start))
        pieces += [text[last:start], body]
        last = end
    pieces.append(text[last:])
    if not all(counts.values()):
        sys.exit("view margin: %s lacks setup, late or early arcs (%s)" % (arguments.library, counts))
    if set(late_ports) - widened:
        sys.exit("view margin: %s has no late arc on %s" % (arguments.library, " ".join(sorted(set(late_ports) - widened))))

    # The mark goes after the writer's first line and stops a second margin.
    result = "".join(pieces)
    first_line = result.index("\n") + 1
    result = result[:first_line] + MARK % arguments.margin + "\n" + result[first_line:]
    with open(arguments.library, "w") as stream:
        stream.write(result)
    print("view margin: %s, %g ps on %d check, %d late and %d early tables"
          % (arguments.library, arguments.margin, counts["check"], counts["late"], counts["early"]))
    for port in sorted(late_ports):
        print("view margin: %g ps more on the late clock to output of %s" % (late_ports[port], port))


if __name__ == "__main__":
    main()
