#!/usr/bin/env python3
import argparse
import os
import re
import sys

from netlist import parse_netlist

SHIFT_PERIOD_NS = 10
PATTERN_BITS = 256
FLOP_DELAY_NS = 0.05


# CHAINS
def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_plain_flop(cell):
    return re.match(r"(DFF|DHL|DLL)", cell) is not None


def follower(cell):
    """Inversion of a one-input cell that a chain may pass through, else None."""
    if re.match(r"(BUF|HB)", cell):
        return 0
    if cell.startswith(("INV", "CKINV")):
        return 1
    return None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.chains = {}

    def loads(self, module):
        table = {}
        alias = {}
        for left, right in module.aliases:
            alias.setdefault(right, []).append(left)
        for cell, name, connections in module.instances:
            for pin, nets in connections.items():
                for position, net in enumerate(nets):
                    table.setdefault(net, []).append((cell, name, pin, position, len(nets)))
        return table, alias

    def trace_module(self, module_name):
        """{scan_in bit: (scan_out bit, length, inversions, flops)} of a module."""
        if module_name in self.chains:
            return self.chains[module_name]
        module = self.modules[module_name]
        table, alias = self.loads(module)
        by_name = {name: (cell, connections) for cell, name, connections in module.instances}
        outputs = {}
        for direction, name, high, low in module.ports:
            if direction == "output" and name == "scan_out":
                for index in range(min(high, low), max(high, low) + 1):
                    outputs[f"scan_out[{index}]"] = index
        result = {}
        for direction, name, high, low in module.ports:
            if direction != "input" or name != "scan_in":
                continue
            for index in range(min(high, low), max(high, low) + 1):
                result[index] = self.walk(module, table, alias, by_name, outputs, f"scan_in[{index}]")
        self.chains[module_name] = result
        return result

    def next_stages(self, module, table, alias, by_name, outputs, net, inversions, seen):
        """Chain elements fed by a net: ('flop', name, inversions), ('part', name, bit, inversions) or ('out', bit, inversions)."""
        found = []
        if net in seen:
            return found
        seen.add(net)
        if net in outputs:
            found.append(("out", outputs[net], inversions))
        for other in alias.get(net, []):
            found.extend(self.next_stages(module, table, alias, by_name, outputs, other, inversions, seen))
        for cell, name, pin, position, width in table.get(net, []):
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif cell in self.modules and pin == "scan_in":
                found.append(("part", name, width - 1 - position, inversions))
            elif follower(cell) is not None and pin == "A":
                output_pin = "Y"
                _, connections = by_name[name]
                for output in connections.get(output_pin, []):
                    found.extend(self.next_stages(module, table, alias, by_name, outputs, output,
                                                  inversions + follower(cell), seen))
        return found

    def walk(self, module, table, alias, by_name, outputs, start):
        net, inversions, length, flops = start, 0, 0, []
        visited = set()
        while True:
            stages = self.next_stages(module, table, alias, by_name, outputs, net, inversions, set())
            if len(stages) != 1:
                described = ", ".join(str(stage[:2]) for stage in stages) or "nothing"
                raise ChainError(f"{module.name}: chain from {start} reaches {described} after {length} flops")
            stage = stages[0]
            if stage[0] == "out":
                return stage[1], length, stage[2], flops
            if stage[1] in visited:
                raise ChainError(f"{module.name}: chain from {start} loops at {stage[1]}")
            visited.add(stage[1])
            cell, connections = by_name[stage[1]]
            if stage[0] == "flop":
                length += 1
                flops.append(stage[1])
                inversions = stage[2] + 1
                net = connections["QN"][0] if "QN" in connections else connections["Q"][0]
                if "Q" in connections:
                    inversions -= 1
            else:
                bit = stage[2]
                inner = self.trace_module(cell)
                out_bit, inner_length, inner_inversions, inner_flops = inner[bit]
                length += inner_length
                flops.extend(f"{stage[1]}/{flop}" for flop in inner_flops)
                inversions = stage[3] + inner_inversions
                outs = connections["scan_out"]
                net = outs[len(outs) - 1 - out_bit]


class ChainError(Exception):
    pass


def count_flops(modules, module_name):
    scan, plain = 0, 0
    for cell, name, connections in modules[module_name].instances:
        if name.startswith("spare_"):
            continue
        if cell in modules:
            inner_scan, inner_plain = count_flops(modules, cell)
            scan += inner_scan
            plain += inner_plain
        elif is_scan_flop(cell):
            scan += 1
        elif is_plain_flop(cell):
            plain += 1
    return scan, plain


# CELL MODELS
def cell_models(platform_dir, out_path):
    """One file of the kit's models for every Vt, with a clock-to-output delay on each register."""
    model_dir = os.path.join(platform_dir, "verilog", "stdcell")
    files = sorted(name for name in os.listdir(model_dir) if re.match(r"asap7sc7p5t_.*\.v$", name)) + ["empty.v"]
    blocks = []
    for name in files:
        with open(os.path.join(model_dir, name)) as stream:
            blocks.append(stream.read())
    text = "\n".join(blocks)

    # Registers clocked through a buffer tree would race their neighbours in a
    # zero-delay run, so each register's output gets a small delay.
    text = re.sub(r"buf \((QN?|GCLK), (int_fwire_I?QN?)\);", rf"buf #{FLOP_DELAY_NS} (\1, \2);", text)
    modules = re.findall(r"^module .*?^endmodule", text, flags=re.S | re.M)
    header = re.sub(r"^module .*?^endmodule", "", text, flags=re.S | re.M)
    with open(out_path, "w") as stream:
        stream.write("`timescale 1ns/10ps\n")
        stream.write(header)
        for flavour in ("R", "L", "SL"):
            for module in modules:
                stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module) + "\n")


# TESTBENCH
def write_bench(modules, top, chains, out_path):
    module = modules[top]
    lines = ["`timescale 1ns/10ps", "module scan_tb;"]
    connections = []
    for direction, name, high, low in module.ports:
        width = f"[{high}:{low}] " if high is not None else ""
        if direction == "input":
            lines.append(f"  reg {width}{name};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
    inputs = [port for port in module.ports if port[0] == "input"]
    clocks = [name for _, name, _, _ in inputs if name in ("clk", "ring_clk")]
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("")
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int PATTERN_BITS = {PATTERN_BITS};")
    lengths = ", ".join(str(chains[index][1]) for index in sorted(chains))
    parities = ", ".join(str(chains[index][2] % 2) for index in sorted(chains))
    outs = ", ".join(str(chains[index][0]) for index in sorted(chains))
    lines.append(f"  int lengths [CHAINS] = '{{{lengths}}};")
    lines.append(f"  bit parities [CHAINS] = '{{{parities}}};")
    lines.append(f"  int out_bits [CHAINS] = '{{{outs}}};")
    lines.append(f"  int in_bits [CHAINS] = '{{{', '.join(str(index) for index in sorted(chains))}}};")
    longest = max(chain[1] for chain in chains.values())
    lines.append(f"  localparam int CYCLES = {longest} + PATTERN_BITS;")
    lines.append(f"""
  bit pattern [CHAINS][CYCLES];
  int first_known [CHAINS];
  int errors [CHAINS];
  int failed;

  // PATTERN
  // Each chain gets its own pseudo-random sequence from a 32-bit xorshift.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state;
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
      first_known[chain] = -1;
      errors[chain] = 0;
    end
  end

  // SHIFT
  // The pattern bit for edge k is applied half a period ahead of it, and the
  // output is read half a period after it.
  initial begin""")
    for _, name, high, low in inputs:
        value = "'1" if name in ("rst_n", "ring_rst_n", "scan_en") else "'0"
        lines.append(f"    {name} = {value};")
    lines.append(f"""
    #({SHIFT_PERIOD_NS} / 2.0);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[in_bits[chain]] = pattern[chain][cycle];
      end
      #({SHIFT_PERIOD_NS} / 2.0);""")
    for clock in clocks:
        lines.append(f"      {clock} = 1;")
    lines.append(f"""      #({SHIFT_PERIOD_NS} / 2.0);""")
    for clock in clocks:
        lines.append(f"      {clock} = 0;")
    lines.append(f"""      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        logic expected;
        int source;
        observed = scan_out[out_bits[chain]];
        if (first_known[chain] < 0 && !$isunknown(observed)) begin
          first_known[chain] = cycle + 1;
        end
        source = cycle + 1 - lengths[chain];
        if (source >= 0) begin
          expected = pattern[chain][source] ^ parities[chain];
          if (observed !== expected) begin
            errors[chain]++;
          end
        end
      end
    end

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain scan_in[%0d] to scan_out[%0d]: length %0d, inverting %0d, first known output after %0d edges, %0d of %0d bits wrong",
               in_bits[chain], out_bits[chain], lengths[chain], parities[chain], first_known[chain], errors[chain],
               CYCLES - lengths[chain] + 1);
      if (errors[chain] != 0 || first_known[chain] != lengths[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule""")
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist first, then its partitions'")
    parser.add_argument("--model", action="append", default=[], help="macro models for the simulator")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        parse_netlist(path, modules)
    if arguments.top not in modules:
        sys.exit(f"scan: no module {arguments.top} in {arguments.netlist[0]}")

    tracer = Tracer(modules)
    try:
        chains = tracer.trace_module(arguments.top)
    except ChainError as error:
        print(f"scan: {error}")
        print("SCAN FAIL: a chain is broken in the netlist")
        return 1
    scan_flops, plain_flops = count_flops(modules, arguments.top)
    chained = sum(chain[1] for chain in chains.values())
    print(f"scan: {arguments.top}, {len(chains)} chains, {chained} of {scan_flops} scan flops on a chain, "
          f"{plain_flops} registers without scan")
    for index in sorted(chains):
        out_bit, length, inversions, flops = chains[index]
        print(f"scan: scan_in[{index}] to scan_out[{out_bit}], {length} flops, {inversions} inversions")

    os.makedirs(arguments.out, exist_ok=True)
    cells = os.path.join(arguments.out, "cells.v")
    cell_models(arguments.platform, cells)
    bench = os.path.join(arguments.out, "scan_tb.sv")
    write_bench(modules, arguments.top, chains, bench)
    with open(os.path.join(arguments.out, "files.f"), "w") as stream:
        for path in [cells] + arguments.model + arguments.netlist + [bench]:
            stream.write(os.path.abspath(path) + "\n")
    with open(os.path.join(arguments.out, "chains.txt"), "w") as stream:
        for index in sorted(chains):
            out_bit, length, inversions, flops = chains[index]
            stream.write(f"scan_in[{index}] scan_out[{out_bit}] {length} {inversions % 2}\n")

    if chained != scan_flops or plain_flops != 0:
        print(f"SCAN FAIL: {scan_flops - chained} scan flops off every chain, {plain_flops} registers without scan")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
