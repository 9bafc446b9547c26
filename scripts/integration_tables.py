#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import textwrap

UNIT = "rdl_unit"
SUPPLIES = ("VDD", "VSS")
STRAP_LAYERS = ("M8", "M9")
SIDES = ("west", "north", "east", "south")
TOLERANCE = 0.0005
LATENCY_TOLERANCE = 0.15  # the report rounds to 0.1 ps
GRID_SCRIPT = "flow/grid_top.tcl"


def fail(message):
    sys.exit("integration tables: " + message)


def read_text(path):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    with open(path) as stream:
        return stream.read()


def number(value):
    return "{:,}".format(value)


# MANIFEST
def read_manifest(folder):
    text = read_text(os.path.join(folder, "MANIFEST"))
    commit = re.search(r"^# commit ([0-9a-f]{40})$", text, re.M)
    tree = re.search(r"^# tree (.+)$", text, re.M)
    if not commit or not tree:
        fail("the manifest in %s names no commit or tree state" % folder)
    return commit.group(0), commit.group(1), tree.group(1)


# ABSTRACT
def read_abstract(path):
    size = None
    pins = {}
    obstructions = []
    pin = None
    in_port = False
    in_obstructions = False
    layer = None
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        where = "%s line %d" % (os.path.basename(path), line_number)

        if pin is None and not in_obstructions:
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = []
            elif keyword == "OBS":
                in_obstructions = True
                layer = None
            continue

        if in_obstructions and keyword not in ("LAYER", "RECT", "END"):
            fail("%s: %s is not understood in the obstructions" % (where, keyword))
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if layer is None or len(words) != 5:
                fail("%s: a RECT that is not understood" % where)
            rectangle = tuple(float(word) for word in words[1:])
            if in_obstructions:
                obstructions.append((layer, rectangle))
            elif in_port:
                pins[pin].append((layer, rectangle))
            else:
                fail("%s: a RECT outside a PORT" % where)
        elif keyword == "PORT":
            in_port = True
            layer = None
        elif keyword == "END":
            if in_obstructions:
                in_obstructions = False
            elif len(words) == 1:
                in_port = False
            elif words[1] == pin:
                pin = None
            else:
                fail("%s: END %s inside PIN %s" % (where, words[1], pin))
        elif keyword not in ("DIRECTION", "USE", "SHAPE") and not keyword.startswith("ANTENNA"):
            fail("%s: %s is not understood in a pin" % (where, keyword))

    if size is None:
        fail("%s gives no SIZE" % path)
    if not pins:
        fail("%s holds no pin" % path)
    return size, pins, obstructions


# PINS
def pin_group(name):
    patterns = (
        (r"order(\d+)_", "order"),
        (r"result(\d+)_", "result"),
        (r"update_", "update"),
        (r"status_", "status"),
        (r"ring_(in|out)_", "ring"),
        (r"sensor_alarm$", "sensor alarm"),
        (r"(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in|scan_out)(\[|$)", "clocks, resets and scan"),
    )
    for pattern, group in patterns:
        match = re.match(pattern, name)
        if match:
            if group in ("order", "result"):
                return group + match.group(1)
            return group
    fail("pin %s belongs to no group of the table" % name)


def pin_side(name, rectangle, size):
    x1, y1, x2, y2 = rectangle
    width, height = size
    if abs(x1) < TOLERANCE:
        return "west", (y1 + y2) / 2
    if abs(x2 - width) < TOLERANCE:
        return "east", (y1 + y2) / 2
    if abs(y1) < TOLERANCE:
        return "south", (x1 + x2) / 2
    if abs(y2 - height) < TOLERANCE:
        return "north", (x1 + x2) / 2
    fail("pin %s does not touch an edge of the outline" % name)


def pin_rows(pins, size):
    groups = {}
    pin_sizes = set()
    for name, shapes in pins.items():
        if name in SUPPLIES:
            continue
        if len(shapes) != 1:
            fail("pin %s has %d shapes, where the table expects one" % (name, len(shapes)))
        layer, rectangle = shapes[0]
        side, position = pin_side(name, rectangle, size)
        x1, y1, x2, y2 = rectangle
        along, across = (y2 - y1, x2 - x1) if side in ("west", "east") else (x2 - x1, y2 - y1)
        pin_sizes.add((round(along, 3), round(across, 3)))
        group = groups.setdefault((side, pin_group(name)), {"layers": set(), "ports": set(), "positions": []})
        group["layers"].add(layer)
        group["ports"].add(re.sub(r"\[\d+\]$", "", name))
        group["positions"].append(position)

    rows = []
    for (side, group_name), group in groups.items():
        first = min(group["positions"])
        last = max(group["positions"])
        span = "%.3f" % first if last - first < TOLERANCE else "%.3f to %.3f" % (first, last)
        ports = ", ".join("``%s``" % port for port in sorted(group["ports"]))
        rows.append((SIDES.index(side), first,
                     [side, ", ".join(sorted(group["layers"])), ports, number(len(group["positions"])), span]))
    rows.sort(key=lambda row: row[:2])
    count = sum(len(group["positions"]) for group in groups.values())
    return [row[2] for row in rows], count, pin_sizes


# SUPPLY STRAPS
def strap(rectangle):
    x1, y1, x2, y2 = rectangle
    if y2 - y1 > x2 - x1:
        return {"axis": "x", "centre": (x1 + x2) / 2, "width": x2 - x1, "extent": (y1, y2)}
    return {"axis": "y", "centre": (y1 + y2) / 2, "width": y2 - y1, "extent": (x1, x2)}


def supply_straps(pins, obstructions):
    named = {}
    for net in SUPPLIES:
        if net not in pins:
            fail("the abstract has no %s pin" % net)
        for layer, rectangle in pins[net]:
            if layer not in STRAP_LAYERS:
                fail("%s has a shape on %s, where only %s are expected" % (net, layer, " and ".join(STRAP_LAYERS)))
            named.setdefault((layer, net), []).append(strap(rectangle))

    # The nets come in the order of the M9 pins, counted from the origin.
    m9 = [(item["centre"], net) for (layer, net), items in named.items() if layer == "M9" for item in items]
    if not m9:
        fail("the abstract has no M9 supply pin")
    first_net = min(m9)[1]
    net_order = [first_net] + [net for net in SUPPLIES if net != first_net]

    # Obstructions carry no net, and the two nets alternate.
    for layer in STRAP_LAYERS:
        shapes = sorted((strap(rectangle) for shape_layer, rectangle in obstructions if shape_layer == layer),
                        key=lambda item: item["centre"])
        if not shapes:
            continue
        if any((layer, net) in named for net in SUPPLIES):
            fail("%s holds both named supply shapes and obstructions" % layer)
        for index, item in enumerate(shapes):
            named.setdefault((layer, net_order[index % 2]), []).append(item)

    rows = []
    gaps = {}
    for layer in STRAP_LAYERS:
        everything = []
        for net in net_order:
            items = sorted(named.get((layer, net), []), key=lambda item: item["centre"])
            if not items:
                fail("no %s strap on %s" % (net, layer))
            everything += [(item["centre"], net, item["width"]) for item in items]
            axis = items[0]["axis"]
            widths = {round(item["width"], 3) for item in items}
            if len(widths) != 1 or any(item["axis"] != axis for item in items):
                fail("the %s straps on %s differ in width or direction" % (net, layer))
            pitches = {round(second["centre"] - first["centre"], 3) for first, second in zip(items, items[1:])}
            if len(pitches) > 1:
                fail("the %s straps on %s have no single pitch (%s um)"
                     % (net, layer, ", ".join("%.3f" % pitch for pitch in sorted(pitches))))
            extents = {}
            for item in items:
                key = tuple(round(end, 3) for end in item["extent"])
                extents[key] = extents.get(key, 0) + 1
            other = "y" if axis == "x" else "x"
            if len(extents) == 1:
                extent = "%s = %.3f to %.3f" % ((other,) + next(iter(extents)))
            else:
                extent = "%s = " % other + ", ".join(
                    "%.3f to %.3f (%d)" % (start, end, count)
                    for (start, end), count in sorted(extents.items(), key=lambda item: -item[1]))
            pitch = "%.3f" % pitches.pop() if pitches else ""
            rows.append([layer, net, "%.3f" % widths.pop(), pitch,
                         "%s = %.3f" % (axis, items[0]["centre"]), number(len(items)), extent])
        everything.sort()
        gaps[layer] = min(second[0] - first[0] - (first[2] + second[2]) / 2
                          for first, second in zip(everything, everything[1:]) if first[1] != second[1])
    return rows, gaps, net_order


def grid_settings(commit):
    # Read at the manifest's commit, so that M7 belongs to the same layout as the rest.
    try:
        text = subprocess.run(["git", "show", "%s:%s" % (commit, GRID_SCRIPT)], check=True, capture_output=True,
                              text=True, cwd=os.path.dirname(os.path.abspath(__file__))).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail("cannot read %s at commit %s (%s)" % (GRID_SCRIPT, commit[:7], error))
    settings = {}
    for name in ("m7_width", "m7_spacing", "m7_pitch"):
        match = re.search(r"^\s*set %s ([0-9.]+)\s*$" % name, text, re.M)
        if not match:
            fail("%s at commit %s does not set %s" % (GRID_SCRIPT, commit[:7], name))
        settings[name] = match.group(1)
    return settings


# CLOCK LATENCY
VALUE = r"-?\d+(?:\.\d+)?"
COLUMNS = re.compile(r"^(.{7}) (.{7}) (\S.*)$")


def column_values(line):
    match = COLUMNS.match(line)
    if not match:
        return None
    values = []
    for column in match.group(1, 2):
        column = column.strip()
        if column and not re.fullmatch(VALUE, column):
            return None
        values.append(float(column) if column else None)
    return values[0], values[1], match.group(3)


def read_latency(path, corners, clocks):
    report = {}
    corner = clock = block = None
    steps = ("header", "source", "network", "rule", "latency", "skew")

    def close(where):
        if block is not None and block["step"] != "skew":
            missing = steps[0] if block["step"] is None else steps[steps.index(block["step"]) + 1]
            fail("%s: the %s %s %s block ends before its %s line" % (where, corner, clock, block["edge"], missing))

    lines = read_text(path).splitlines()
    for line_number, line in enumerate(lines, 1):
        where = "%s line %d" % (os.path.basename(path), line_number)
        bad = "%s does not parse: %r" % (where, line)
        if not line.strip() or re.match(r"^\[INFO [A-Z]+-\d+\] ", line):
            continue

        match = re.fullmatch(r"Corner (\S+), mode (\S+)", line)
        if match:
            close(where)
            corner, block, clock = match.group(1), None, None
            if match.group(2) != "func":
                fail("%s: mode %s, where the report is taken in func" % (where, match.group(2)))
            if corner in report:
                fail("%s: corner %s appears twice" % (where, corner))
            report[corner] = {}
            continue
        if corner is None:
            fail(bad)

        match = re.fullmatch(r"Clock (\S+)", line)
        if match:
            close(where)
            clock, block = match.group(1), None
            if clock in report[corner]:
                fail("%s: clock %s appears twice at %s" % (where, clock, corner))
            report[corner][clock] = {}
            continue
        if clock is None:
            fail(bad)

        match = re.fullmatch(r"(rise|fall) -> (rise|fall)", line)
        if match:
            close(where)
            if match.group(1) != match.group(2) or match.group(1) in report[corner][clock]:
                fail(bad)
            block = {"edge": match.group(1), "step": None, "network": [None, None]}
            report[corner][clock][block["edge"]] = block
            continue
        if block is None:
            fail(bad)

        step = block["step"]
        if re.fullmatch(r"\s+min\s+max", line):
            if step is not None:
                fail(bad)
            block["step"] = "header"
            continue
        if re.fullmatch(r"-+", line):
            if step != "network" or None in block["network"]:
                fail(bad)
            block["step"] = "rule"
            continue

        values = column_values(line)
        if values is None:
            fail(bad)
        early, late, label = values
        if label == "source latency" and step == "header" and None not in (early, late):
            block["source"] = (early, late)
            block["step"] = "source"
        elif label.startswith("network latency ") and step in ("source", "network"):
            if early is None and late is None:
                fail(bad)
            if early is not None:
                block["network"][0] = early
            if late is not None:
                block["network"][1] = late
            block["step"] = "network"
        elif label == "latency" and step == "rule" and None not in (early, late):
            block["latency"] = (early, late)
            block["step"] = "latency"
        elif label == "skew" and step == "latency" and early is None and late is not None:
            block["step"] = "skew"
            source, network, latency = block["source"], block["network"], block["latency"]
            if (abs(source[0] + network[0] - latency[0]) > LATENCY_TOLERANCE
                    or abs(source[1] + network[1] - latency[1]) > LATENCY_TOLERANCE
                    or abs(latency[1] - latency[0] - late) > LATENCY_TOLERANCE):
                fail("%s: the %s %s %s figures do not add up" % (where, corner, clock, block["edge"]))
        else:
            fail(bad)
    close("%s end" % os.path.basename(path))

    for corner in corners:
        for clock in clocks:
            for edge in ("rise", "fall"):
                if edge not in report.get(corner, {}).get(clock, {}):
                    fail("%s holds no %s edge of %s at %s" % (path, edge, clock, corner))
    extra = set(report) - set(corners)
    if extra:
        fail("%s holds corners that are not expected: %s" % (path, ", ".join(sorted(extra))))
    return report


def read_reference_registers(path):
    text = read_text(path)
    clocks = re.findall(r"^create_clock -name (\S+) ", text, re.M)
    if not clocks:
        fail("%s creates no clock" % path)
    registers = {clock: set() for clock in clocks}
    for clock, pin in re.findall(r"-clock \[get_clocks \{(\S+?)\}\].*?-reference_pin \[get_pins \{(\S+?)\}\]", text):
        if clock not in registers:
            fail("%s times a port against %s, which it does not create" % (path, clock))
        registers[clock].add(re.sub(r"/CLK$", "", pin))
    return clocks, registers


# TABLES
def simple_table(headers, rows, wrap=None):
    # Only the wrapped column may break over lines, and never the first.
    widths = [max([len(header)] + [len(row[column]) for row in rows]) for column, header in enumerate(headers)]
    if wrap:
        column, width = wrap
        widths[column] = max(width, len(headers[column]))
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        cells = [textwrap.wrap(cell, width, break_long_words=False, break_on_hyphens=False) or [""]
                 for cell, width in zip(row, widths)]
        for index in range(max(len(cell) for cell in cells)):
            parts = [cell[index] if index < len(cell) else "" for cell in cells]
            lines.append(" ".join(part.ljust(width) for part, width in zip(parts, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, 79, break_long_words=False, break_on_hyphens=False)


def block(name, lines):
    return [".. begin %s" % name, ""] + lines + ["", ".. end %s" % name, ""]


def main():
    parser = argparse.ArgumentParser(description="Writes the integration notes' tables from a hand-off set.")
    parser.add_argument("--handoff", default="build/handoff", help="hand-off folder")
    parser.add_argument("--corners", default="SS TT FF", help="corners that the latency report must hold")
    parser.add_argument("--output", default="doc/integration_tables.rst")
    arguments = parser.parse_args()

    folder = arguments.handoff
    unit_folder = os.path.join(folder, UNIT)
    manifest_line, commit, tree = read_manifest(folder)
    size, pins, obstructions = read_abstract(os.path.join(unit_folder, UNIT + ".lef"))
    clocks, references = read_reference_registers(os.path.join(unit_folder, UNIT + "_func.sdc"))
    latency = read_latency(os.path.join(unit_folder, UNIT + "_clock_latency.rpt"), arguments.corners.split(), clocks)
    grid = grid_settings(commit)

    lines = [".. Generated by scripts/integration_tables.py from the hand-off set whose",
             "   manifest begins with these lines:",
             "",
             "   %s" % manifest_line,
             "   # tree %s" % tree,
             "",
             "   Run make integration-tables after make handoff instead of editing it.",
             ""]

    state = "clean" if tree == "clean" else "not clean (%s)" % tree
    lines += block("source", paragraph(
        "The tables of pins, supply straps and clock insertion are generated from the hand-off set of commit %s, "
        "built from a tree that was %s." % (commit[:7], state)))

    # PINS
    rows, count, pin_sizes = pin_rows(pins, size)
    table = simple_table(["Side", "Layer", "Pins", "Count", "Span (um)"], rows, wrap=(2, 52))
    if len(pin_sizes) == 1:
        along, across = pin_sizes.pop()
        size_text = "each %.3f um wide along its edge and %.3f um deep" % (along, across)
    else:
        size_text = "in %d sizes" % len(pin_sizes)
    lines += block("pins", table + [""] + paragraph("That is %s signal pins, %s." % (number(count), size_text)))

    # STRAPS
    rows, gaps, net_order = supply_straps(pins, obstructions)
    table = simple_table(["Layer", "Net", "Width (um)", "Pitch (um)", "First centre (um)", "Count", "Extent (um)"],
                         rows, wrap=(6, 28))
    if len({round(gap, 3) for gap in gaps.values()}) == 1:
        gap_text = "%.3f um apart on %s" % (gaps[STRAP_LAYERS[0]], " and ".join(STRAP_LAYERS))
    else:
        gap_text = "apart by " + " and ".join("%.3f um on %s" % (gaps[layer], layer) for layer in STRAP_LAYERS)
    lines += block("straps", table + [""] + paragraph(
        "The abstract names no net on M8, so the M8 straps take the order of the M9 pins, where %s comes first "
        "from the origin. Neighbouring straps of the two nets are %s." % (net_order[0], gap_text)) + [""] + paragraph(
        "The abstract blocks M7 whole, so its straps are given from the settings of the grid script (%s) at "
        "commit %s. They are %s um wide and run in pairs of %s and %s %s um apart, one pair every %s um."
        % (GRID_SCRIPT, commit[:7], grid["m7_width"], net_order[0], net_order[1], grid["m7_spacing"],
           grid["m7_pitch"])))

    # CLOCKS
    rows = []
    for corner in arguments.corners.split():
        for clock in clocks:
            edges = latency[corner][clock]
            rows.append([corner, clock] + ["%.1f to %.1f" % edges[edge]["latency"] for edge in ("rise", "fall")])
    lines += block("clocks", simple_table(["Corner", "Clock", "Rising edge (ps)", "Falling edge (ps)"], rows))

    rows = []
    for clock in clocks:
        if not references[clock]:
            fail("no port budget of the constraints counts from %s" % clock)
        rows.append([clock, ", ".join("``%s``" % register for register in sorted(references[clock]))])
    lines += block("references", simple_table(["Clock", "Register standing for the mean"], rows))

    with open(arguments.output + ".new", "w") as stream:
        stream.write("\n".join(lines))
    os.replace(arguments.output + ".new", arguments.output)
    print("integration tables: %s written from the hand-off set of commit %s in %s"
          % (arguments.output, commit[:7], folder))


if __name__ == "__main__":
    main()
