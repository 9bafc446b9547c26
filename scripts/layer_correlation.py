#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import defaultdict

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def fail(message):
    print(f"correlation: FAIL {message}")
    sys.exit(1)


# ROUTED LENGTHS
# Each net's wire length on every layer, in um, from the NETS section of a
# DEF. Patches (RECT) and vias add no length. A point after a via would sit on
# a layer that the via names, which the writer never does, so it fails.
def routed_lengths(path):
    lengths = {}
    scale = None
    section = False
    net = None
    text = []
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                section = True
                continue
            if not section:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1].replace("\\", "")
                text = []
            text.append(stripped)
            if stripped.endswith(";"):
                lengths[net] = wire_lengths(" ".join(text), net, scale)
                net = None
    if scale is None or not section or not lengths:
        fail(f"{path} has no units or no nets")
    return lengths


def wire_lengths(text, net, scale):
    lengths = defaultdict(float)
    for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", text)[1:]:
        statement = re.split(r"\+ ", statement)[0]
        tokens = statement.rstrip(" ;").replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        if layer not in LAYERS:
            fail(f"net {net}: unknown layer in '{statement.strip()}'")
        points = []
        index = 1
        after_via = False
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                closing = tokens.index(")", index)
                values = tokens[index + 1:closing]
                if after_via:
                    fail(f"net {net}: point after a via in '{statement.strip()}'")
                x, y = values[0], values[1]
                last = points[-1] if points else (None, None)
                points.append((float(x) if x != "*" else last[0], float(y) if y != "*" else last[1]))
                index = closing + 1
            elif token == "RECT":
                closing = tokens.index(")", index)
                index = closing + 1
            elif token == "MASK":
                index += 2
            elif token.startswith("VIA") or token.startswith("via"):
                after_via = True
                index += 1
            else:
                fail(f"net {net}: unparsed '{token}' in '{statement.strip()}'")
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / scale
    return dict(lengths)


# SPEF TOTALS
# Each net's total capacitance in fF, couplings included, its ground and
# coupling shares, and the sum of its resistors in ohms.
def spef_totals(path):
    units = {"PF": 1000.0, "FF": 1.0, "OHM": 1.0, "KOHM": 1000.0}
    cap_unit = res_unit = None
    names = {}
    totals = {}
    section = "header"
    net = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                cap_unit = float(line.split()[1]) * units[line.split()[2]]
            elif line.startswith("*R_UNIT"):
                res_unit = float(line.split()[1]) * units[line.split()[2]]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or cap_unit is None or res_unit is None:
                    fail(f"{path}: unparsed '{line.strip()}'")
                key = fields[1]
                net = names.get(key, key).replace("\\", "")
                totals[net] = {"C": float(fields[2]) * cap_unit, "ground": 0.0, "coupling": 0.0, "R": 0.0}
                section = "net"
            elif line.startswith("*CAP"):
                section = "caps"
            elif line.startswith("*RES"):
                section = "resistors"
            elif line.startswith("*END"):
                section = "between"
            elif line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS")):
                section = "ports"
            elif line.startswith("*CONN") or not line.strip() or section in ("header", "ports", "net"):
                continue
            elif section == "names":
                fields = line.split()
                if len(fields) != 2:
                    fail(f"{path}: unparsed '{line.strip()}'")
                names[fields[0]] = fields[1]
            elif section == "caps":
                fields = line.split()
                if len(fields) == 3:
                    totals[net]["ground"] += float(fields[2]) * cap_unit
                elif len(fields) == 4:
                    totals[net]["coupling"] += float(fields[3]) * cap_unit
                else:
                    fail(f"{path}: unparsed '{line.strip()}'")
            elif section == "resistors":
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: unparsed '{line.strip()}'")
                totals[net]["R"] += float(fields[3]) * res_unit
    if not totals:
        fail(f"{path} has no nets")
    return totals


# GROUPS
# A net belongs to the layer that carries most of its length.
def main_layer(lengths):
    return max(lengths, key=lengths.get)


def summary(ratios):
    if not ratios:
        return "-"
    worst = max(ratios, key=lambda ratio: abs(ratio - 1.0))
    return f"{statistics.median(ratios):.3f} {worst:.3f}"


def table(groups, reference, flows):
    header = f"{'Layer':<6} {'Nets':>5}"
    for label in flows:
        header += f"  {label + ' C':>13}  {label + ' R':>13}"
    print(header)
    for group, nets in groups.items():
        row = f"{group:<6} {len(nets):>5}"
        for label, totals in flows.items():
            for quantity in ("C", "R"):
                ratios = [totals[net][quantity] / reference[net][quantity] for net in nets
                          if net in totals and reference[net][quantity] > 0]
                row += f"  {summary(ratios):>13}"
        print(row)


# LAYER FIT
# Least squares of each net's capacitance and resistance over its lengths on
# the layers, so that a per-um value of each layer comes out of the nets. Vias
# go into the constant.
def layer_fit(nets, lengths, totals, quantity, layers):
    matrix = numpy.array([[lengths[net].get(layer, 0.0) for layer in layers] + [1.0] for net in nets])
    values = numpy.array([totals[net][quantity] for net in nets])
    solution, *_ = numpy.linalg.lstsq(matrix, values, rcond=None)
    return dict(zip(layers + ["constant"], solution))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", required=True, help="sign-off SPEF")
    parser.add_argument("--flow", action="append", default=[], help="LABEL=SPEF")
    parser.add_argument("--min-length", type=float, default=100.0)
    parser.add_argument("--fit", action="store_true")
    args = parser.parse_args()

    lengths = routed_lengths(args.def_file)
    reference = spef_totals(args.reference)
    flows = {}
    for entry in args.flow:
        label, _, path = entry.partition("=")
        if not path:
            fail(f"flow SPEF '{entry}' has no label")
        flows[label] = spef_totals(path)

    # NET MATCHING
    # An estimate leaves out nets that it does not time (the spare cells' tie
    # nets), so a short net may be missing from a flow's file, a long one not.
    unmatched = [f"{net} (not routed)" for net in reference if net not in lengths]
    for label, totals in flows.items():
        unmatched += [f"{net} ({label} only)" for net in totals if net not in reference]
    if unmatched:
        fail(f"{len(unmatched)} nets unmatched, first {unmatched[:5]}")

    long_nets = [net for net in reference if lengths[net] and sum(lengths[net].values()) > args.min_length]
    if not long_nets:
        fail(f"no net over {args.min_length} um")
    for label, totals in flows.items():
        missing = [net for net in reference if net not in totals]
        missing_long = [net for net in missing if net in long_nets]
        if missing_long:
            fail(f"{len(missing_long)} long nets not in {label}, first {missing_long[:5]}")
        if missing:
            print(f"correlation: {len(missing)} short nets not in {label}, first {missing[:3]}")
    groups = defaultdict(list)
    for net in sorted(long_nets, key=lambda net: LAYERS.index(main_layer(lengths[net]))):
        groups[main_layer(lengths[net])].append(net)
    groups = dict(groups)
    groups["all"] = long_nets

    print(f"correlation: {len(reference)} nets, {len(long_nets)} over {args.min_length:.0f} um; "
          "ratio flow over sign-off, median and worst")
    table(groups, reference, flows)

    if args.fit:
        layers = [layer for layer in LAYERS if any(lengths[net].get(layer, 0.0) > 0 for net in long_nets)]
        print("\ncorrelation: per-um fit over the long nets, C in fF/um, R in ohm/um")
        sources = {"sign-off": reference, **flows}
        for quantity in ("C", "R"):
            fits = {label: layer_fit(long_nets, lengths, totals, quantity, layers) for label, totals in sources.items()}
            print(f"{quantity:<9}" + "".join(f"{layer:>10}" for layer in layers + ["constant"]))
            for label, fit in fits.items():
                print(f"{label:<9}" + "".join(f"{fit[layer]:>10.4f}" for layer in layers + ["constant"]))


if __name__ == "__main__":
    main()
