#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from netlist import parse_netlist

SKEW_PERCENT = 5.0
SKEW_FLOOR_PS = 30.0


# CELL PINS
def pin_directions(lef_paths):
    directions = defaultdict(dict)
    for path in lef_paths:
        macro, pin = None, None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def is_register(cell):
    return re.match(r"(SDF|DFF)", cell) is not None


def is_sequential(cell):
    return re.match(r"(SDF|DFF|DHL|DLL|ICG)", cell) is not None


# PORT PATHS
class Connectivity:
    def __init__(self, module, directions, partitions):
        self.module = module
        self.directions = directions
        self.partitions = partitions
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.pins = {}
        for cell, name, connections in module.instances:
            self.pins[name] = (cell, connections)
            for pin, nets in connections.items():
                direction = directions.get(cell, {}).get(pin)
                for net in nets:
                    if direction == "OUTPUT":
                        self.drivers[net].append((cell, name, pin))
                    else:
                        self.loads[net].append((cell, name, pin))
        for left, right in module.aliases:
            self.loads[right].append(("assign", left, None))
            self.drivers[left].append(("assign", right, None))

    def combinational(self, cell):
        return cell in self.directions and not is_sequential(cell) and cell not in self.partitions

    def forward(self, net, found, visited):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for cell, name, pin in self.loads.get(net, []):
                if cell == "assign":
                    stack.append(name)
                elif is_register(cell) and pin != "CLK":
                    found.add(name)
                elif self.combinational(cell):
                    _, connections = self.pins[name]
                    for output, nets in connections.items():
                        if self.directions[cell].get(output) == "OUTPUT":
                            stack.extend(nets)

    def backward(self, net, found, visited):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for cell, name, pin in self.drivers.get(net, []):
                if cell == "assign":
                    stack.append(name)
                elif is_register(cell):
                    found.add(name)
                elif self.combinational(cell):
                    _, connections = self.pins[name]
                    for input_pin, nets in connections.items():
                        if self.directions[cell].get(input_pin) == "INPUT":
                            stack.extend(nets)


def port_bits(port):
    direction, name, high, low = port
    if high is None:
        return [(name, None)]
    step = -1 if high >= low else 1
    return [(f"{name}[{index}]", high - index if high >= low else index - high) for index in range(high, low + step, step)]


def list_registers(arguments):
    modules = {}
    for path in [arguments.top_netlist] + arguments.partition_netlist:
        parse_netlist(path, modules)
    directions = pin_directions(arguments.lef)
    partitions = [name for name in modules if name != arguments.top]
    for name in partitions:
        for direction, port, high, low in modules[name].ports:
            directions[name][port] = "OUTPUT" if direction == "output" else "INPUT"
    top = Connectivity(modules[arguments.top], directions, partitions)
    insides = {name: Connectivity(modules[name], directions, partitions) for name in partitions}

    lines = []
    for cell, instance, connections in modules[arguments.top].instances:
        if cell not in partitions:
            continue
        inside = insides[cell]
        found = {"top": set(), "partition": set()}
        visited = {"top_in": set(), "top_out": set(), "in": set(), "out": set()}
        for port in modules[cell].ports:
            if port[1] in arguments.skip_port:
                continue
            for bit, position in port_bits(port):
                top_nets = connections.get(port[1], [])
                top_net = top_nets[position] if position is not None and position < len(top_nets) else (top_nets[0] if top_nets else None)
                if port[0] == "input":
                    inside.forward(bit, found["partition"], visited["in"])
                    if top_net:
                        top.backward(top_net, found["top"], visited["top_in"])
                else:
                    inside.backward(bit, found["partition"], visited["out"])
                    if top_net:
                        top.forward(top_net, found["top"], visited["top_out"])
        for name in sorted(found["top"]):
            lines.append(f"{instance} top {name}")
        for name in sorted(found["partition"]):
            lines.append(f"{instance} partition {instance}/{name}")
        print(f"boundary: {instance}, {len(found['top'])} top registers and {len(found['partition'])} "
              f"partition registers on its port paths")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


# JUDGEMENT
def judge(arguments):
    periods = dict(item.split("=") for item in arguments.period)
    failed = 0
    for path in arguments.arrivals:
        mode, corner = re.search(r"(\w+)_(SS|FF|TT)/arrivals\.txt$", path).groups()
        period = float(periods[mode])
        limit = max(SKEW_PERCENT / 100 * period, SKEW_FLOOR_PS)
        arrivals = defaultdict(lambda: {"top": [], "partition": []})
        names = defaultdict(list)
        unclocked = defaultdict(int)
        with open(path) as stream:
            for line in stream:
                boundary, side, name, value = line.split()
                if value == "unclocked":
                    unclocked[boundary] += 1
                else:
                    arrivals[boundary][side].append(float(value))
                    names[boundary].append((float(value), name))
        everything = [value for sides in arrivals.values() for values in sides.values() for value in values]
        if not everything:
            print(f"boundary skew: {mode} {corner}, no clocked register on any port path")
            failed += 1
            continue
        mean = sum(everything) / len(everything)
        print(f"boundary skew: {mode} {corner}, mean arrival {mean:.1f} ps over {len(everything)} registers, "
              f"limit {limit:.0f} ps from the mean (5% of {period:.0f} ps or 30 ps)")
        for boundary in sorted(set(arrivals) | set(unclocked)):
            sides = arrivals[boundary]
            values = sides["top"] + sides["partition"]
            if not values:
                print(f"  {boundary:12s} no clocked register, unclocked {unclocked[boundary]}  FAIL")
                failed += 1
                continue
            deviation, worst = max((abs(value - mean), name) for value, name in names[boundary])
            spread = max(values) - min(values)
            top_mean = sum(sides["top"]) / len(sides["top"]) if sides["top"] else float("nan")
            part_mean = sum(sides["partition"]) / len(sides["partition"]) if sides["partition"] else float("nan")
            verdict = "ok" if deviation <= limit and unclocked[boundary] == 0 else "FAIL"
            if verdict != "ok":
                failed += 1
            print(f"  {boundary:12s} top {len(sides['top']):5d} at {top_mean:7.1f}  partition {len(sides['partition']):5d} "
                  f"at {part_mean:7.1f}  spread {spread:6.1f} ps  off the mean {deviation:6.1f} ps "
                  f"({100 * deviation / period:.2f}% of the period)  unclocked {unclocked[boundary]}  {verdict}")
            if verdict != "ok":
                print(f"    furthest from the mean: {worst}")
    print("BOUNDARY SKEW " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


# GROUPS
# Each register once, by the top's module or the partition that holds it.
def group_of(boundary, side, name):
    if side == "partition":
        return boundary
    parts = re.sub(r"\[\d+\]", "", name).split(".")
    return parts[1] if parts[0] == "g_lane" and len(parts) > 2 else (parts[0] if len(parts) > 1 else "resets")


def groups(arguments):
    for path in arguments.arrivals:
        mode, corner = re.search(r"(\w+)_(SS|FF|TT)/arrivals\.txt$", path).groups()
        found = {}
        with open(path) as stream:
            for line in stream:
                boundary, side, name, value = line.split()
                if value != "unclocked":
                    found[(side, name)] = (group_of(boundary, side, name), float(value))
        if not found:
            print(f"register groups: {path} holds no clocked register")
            return 1
        table = defaultdict(list)
        for group, value in found.values():
            table[group].append(value)
        mean = sum(value for _, value in found.values()) / len(found)
        print(f"register groups: {mode} {corner}, mean {mean:.1f} ps over {len(found)} registers")
        for group in sorted(table):
            values = table[group]
            print(f"  {group:18s} {len(values):5d}  mean {sum(values) / len(values):6.1f}  "
                  f"from {min(values):6.1f} to {max(values):6.1f} ps")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list")
    listing.add_argument("--top", default="rdl_unit")
    listing.add_argument("--top-netlist", required=True)
    listing.add_argument("--partition-netlist", action="append", required=True)
    listing.add_argument("--lef", action="append", required=True)
    listing.add_argument("--skip-port", action="append", default=["clk"])
    listing.add_argument("--out", required=True)
    judging = commands.add_parser("judge")
    judging.add_argument("--period", action="append", required=True, help="MODE=PS")
    judging.add_argument("arrivals", nargs="+")
    grouping = commands.add_parser("groups")
    grouping.add_argument("arrivals", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "groups":
        return groups(arguments)
    if arguments.command == "list":
        return list_registers(arguments)
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
